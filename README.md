# Siwa-PVF

Siwa-PVF is the primary-vertex selector of a Level-1 track-trigger ASIC, built in
ASAP7 at 1.2825 GHz (779.7 ps). It takes the tracks of one bunch crossing from four
96-bit track streams, histograms their z positions in four hardened sector
accumulators, finds the best 32 peaks in a hardened vertex ranker, associates every
track to a candidate, and sends eight ranked vertex words and one association word
for every two tracks. One event arrives every 576 cycles. The design has three
levels (four `sector_acc`, one `vertex_ranker`, the top `siwa_pvf`) with 56 SRAM
macros, and two revisions: `base`, and `final`, which adds the prompt sum
(define `SIWA_PROMPT_SUM`).

![The top level of the base revision after routing](doc/images/siwa_pvf-base-routed.png)

The base revision is **signed off** at every level: each of `sector_acc`
(run 19), `vertex_ranker` (run 17) and the top `siwa_pvf` (run 20) ends its
whole `signoff run` in `SIGNOFF PASS`, the top with `levels` passing on both
partitions' runs. The final revision is routed to GDS at every level with no
router violation and no setup or hold miss, and flat timing of the whole
design passes on both revisions; of the final revision, `sector_acc` passes
its whole sign-off run (run 21), and the ranker and the top have had none. The open items are listed below.

## Targets and results

Bench figures are from commit `4df7e0e`; layout figures from the flows of
`5223aae` (sector_acc), `0407991` and `f365e13` (vertex_ranker base and final)
and `43f8bed` (the top); sign-off figures from runs 17, 19, 20 and 21. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures
that the sign-off command recorded. This README's figures stand at commit
`595e923` and later.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 698 (worst pair), both revisions | bench `test=latency`, run 12 |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload`, runs 17, 19, 20 |
| Output bit-exact to the reference model | all runs | 12 of 12 runs pass, both revisions, RTL and gate netlists | sign-off `bench`, `gatesim`, runs 17, 19, 20 |
| Setup, SS, 5% OCV, 25 ps uncertainty | no miss | sign-off +31.2 ps sector_acc, +25.1 ps vertex_ranker, +161.5 ps top (base); flow +15.3 / +14.9 ps sector_acc, +12.6 / +0.01 ps vertex_ranker, +144.6 / +151.0 ps top (base / final) | runs 4, 17 to 20 |
| Hold, 8 ps uncertainty, SS and FF | no miss | sign-off +6.5 ps sector_acc, +5.2 ps vertex_ranker, +11.2 ps top (base); flow +5.7 / +6.4 ps sector_acc, +5.3 / +6.4 ps vertex_ranker, +12.4 / +10.7 ps top | runs 4, 17 to 20 |
| Flat timing of the whole design | no miss | setup +19.3 / +19.1 ps, hold +5.3 / +6.4 ps (base / final) | run 18 |
| Router violations, unrouted nets | none | 0 at every level | runs 4 and 18 |
| Static IR drop | 0.5% per partition, 2.5% top | sector_acc 0.43% / 0.43%, vertex_ranker 0.33% / 0.34%, top 1.38% / 1.64% (VDD / VSS) | runs 17, 19, 20 |
| Port registers near the mean clock arrival | within 39 ps | at most 7.6 ps sector_acc, 7.3 ps vertex_ranker, 12.8 ps top (sign-off `clocks`) | runs 17, 19, 20 |
| SLVT share per level | at most 35% | 5.0 / 7.2% sector_acc, 14.5 / 14.6% vertex_ranker, 0.3 / 0.3% top | runs 4 and 18 |
| Utilization, final revision, after routing | 62% accumulator, 60% ranker | 63.2% and 59.5% | runs 18 and 4 |
| Die outline | about 1.6:1 | 449.3 x 285.4 um (1.57:1) | run 3 |
| Channels between partitions | at most 12 um | 6.5, 6.4 and 11.6 um | run 3 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py` |
| Placed cells, base revision | about 315,000 | 285,980 with taps after routing, without the 56 SRAM macros (K = 32, the largest allowed) | runs 1, 4 and 18 |
| Coverage, lines and branches | 90% | at least 99.66% at every level | runs 17, 19, 20 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30/20 sector_acc, 28/17 vertex_ranker, 28/19 top | runs 17, 19, 20 |

The top's sign-off slack and drop rest on the partitions' abstracts: its
timing uses their Liberty views (paths inside them are left out), and its drop
check takes each partition as the power of its own run, so both top figures
are estimates. Flat timing of every level's netlist and parasitics (run 18)
gives the figures across the hierarchy. The SRAMs' Liberty is typical only and is
taken with a 10% derate at every corner, so every timing figure that rests on
a macro path is an estimate too (see the plan).

## What is closed and what is open

The RTL is frozen at commit `b7c7a76` (see the plan); CI runs coverage with the
bench and the mutants from then on.

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench (twelve runs, all passing), coverage and the mutant bars
at every level with every survivor answered, the constraints of every level
and mode, the flow through GDS at every level and revision, the floorplan,
revision, reset, scan shift, equivalence and flat timing checks, and the
whole sign-off run of every level of the base revision (runs 17, 19 and 20,
each `SIGNOFF PASS`). `signoff/pending` is empty.

Open:

- Whole sign-off runs of the final revision: sector_acc final passes (run
  21, `SIGNOFF PASS`); vertex_ranker final and the top's final have had none.
  The ranker's whole run takes over two hours, most of it in its timing
  audits, and the top's `levels` needs the ranker's run first. A partial run
  of the ranker's final layout (run 22, 17 checks without the timing audits,
  the RTL checks and mutants) passed every check it ran: setup +24.4 ps, hold
  +5.6 ps, drop 0.36%.
- DRC is judged on a draw of windows: 261 of the top's 1,305 in run 20, 73 of
  the ranker's 364 in run 17 (and 73 more in another draw), and 42 of the
  accumulator's 208 in run 19 (and three more draws of 42). Run 16's markers
  sat in windows that the accumulator's own draws had missed.
- The base revision's placed cell count is 9% below the statement's estimate
  at the largest K, and the final revision adds 26% to the ranker against the
  statement's 8% (runs 1 and 18).

## Building and testing

You need the machine's EDA tools (see [tools/README.rst](tools/README.rst) for the
synthesis, layout, simulation and equivalence tools and their versions), the open
OpenROAD for pictures, Verilator, Python 3 and the sign-off command `signoff`,
which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs:

    make ci

It runs the lock check, the model's self-test, the case check, the bench and
mutants at every level, the flow through routing of every level and revision,
and on every routed level the flow's bars, the floorplan, constraint, reset,
scan shift, equivalence and early sign-off checks, then flat timing and the
revision comparison. It ends with a count of passed and failed steps.

One level by stage: `make synth|floorplan|scan|place|cts|global_route|detail_route|finish|gds LEVEL=sector_acc REV=base`
(outputs in `build/LEVEL-REV/`), `make check` and `make constraints` for the
placed level, `make abstracts LEVEL=siwa_pvf` before the top, `make fourstate`,
`make scanshift` and `make equivalence` on a level's latest netlist,
`make flat_timing REV=base` for the whole design, and `make image` for a
picture. The bench by hand is described in [tb/README.rst](tb/README.rst).

`make handoff` collects the hand-off views of both revisions in
`build/handoff/REV/LEVEL/` (or under `HANDOFF_DIR`), the partitions before the top.
Each level's folder holds its GDS (the top's with the partitions merged in), the
netlist with scan, the SPEF of the slow and fast corners, the SDC of both modes and
the pin order, and each partition's folder also holds its LEF and the Liberty of the
slow, fast and typical corners, which are written again from the routed database
into `ABSTRACT_DIR`. The layouts must be built first with `make gds`, and a missing or
outdated one stops the target. Because the platform has a single extraction corner,
both SPEF files of a level are the same extraction, and `manifest.txt` says so beside
the sha256 of every file, the commit and the layout run that you give as
`HANDOFF_RUN=N`.

The `signoff` command reads the layouts in `build/LEVEL-REV/` as
`signoff run signoff/LEVEL.toml -D revision=REV`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports
- [doc/integration.rst](doc/integration.rst): placing the block, its pins, budgets, power and scan hookup
- [doc/design_review.rst](doc/design_review.rst): the plan review and what covers each finding
- [runs/](runs/runs.rst): the run table and records
