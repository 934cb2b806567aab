{
  "top": "siwa_pvf",
  "files": [
    "rtl/siwa_hist_ram.v",
    "rtl/siwa_track_ram.v",
    "rtl/siwa_amb_ram.v",
    "rtl/siwa_clock_gate.v",
    "rtl/acc_*.v",
    "rtl/sector_acc.v",
    "rtl/rnk_*.v",
    "rtl/vertex_ranker.v",
    "rtl/top_*.v",
    "rtl/siwa_pvf.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7797,
      "target_ns": 0.7797
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "siwa_tb",
    "files": [
      "tb/siwa_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=empty",
      "+test=ambiguous",
      "+test=boundary",
      "+test=reassign",
      "+test=ties",
      "+test=config",
      "+test=reset",
      "+test=random",
      "+test=prompt",
      "+test=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/siwa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "sector_acc",
    "vertex_ranker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siwa_pvf/config.mk",
    "sdc": [
      "constraints/siwa_pvf.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
