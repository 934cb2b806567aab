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

The design is **not signed off**. sector_acc base ends its whole `signoff run`
in `SIGNOFF PASS` (run 15), with DRC on 42 of its 208 windows, but the top's
run found M4 spacing errors inside the accumulators (run 16).
vertex_ranker base passed 22 checks in its whole run (run 13). Its four timing
audits ran out of time there, and their second run with more patience (run 14)
had not reported when this was written. The top's base
revision passed 27 checks in its whole run and fails on those DRC markers
(run 16). Every level of both revisions is routed to GDS with no router
violation and no setup or hold miss at either corner, and flat timing of the
whole design passes. The open items are listed below and in `signoff/pending`.

## Targets and results

Bench figures are from commit `4df7e0e`, layout figures from the flows of
`ea3df5c` (sector_acc), `0407991` and `f365e13` (vertex_ranker base and final)
and `0bac6cb` (the top), sign-off figures from runs 13 to 16; the runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures
that the sign-off command recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 698 (worst pair), both revisions | bench `test=latency`, run 12 |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload`, runs 13 and 15 |
| Output bit-exact to the reference model | all runs | 12 of 12 runs pass, both revisions, RTL and gate netlists | sign-off `bench`, `gatesim`, runs 13, 15, 16 |
| Setup, SS, 5% OCV, 25 ps uncertainty | no miss | sign-off +30.0 ps sector_acc, +25.1 ps vertex_ranker, +126.1 ps top (base); flow +13.1 / +11.7 ps sector_acc, +12.6 / +0.01 ps vertex_ranker, +105.4 / +110.1 ps top (base / final) | runs 4, 11, 13, 15, 16 |
| Hold, 8 ps uncertainty, SS and FF | no miss | sign-off +6.6 ps sector_acc, +5.2 ps vertex_ranker, +0.9 ps top; flow +6.0 / +6.0 ps sector_acc, +5.3 / +6.4 ps vertex_ranker, +11.4 / +11.1 ps top | runs 4, 11, 13, 15, 16 |
| Flat timing of the whole design | no miss | setup +19.3 / +19.1 ps, hold +5.3 / +6.4 ps (base / final) | runs 11 and 16 |
| Router violations, unrouted nets | none | 0 at every level | runs 4, 11 and 16 |
| Static IR drop | 0.5% per partition, 2.5% top | sector_acc 0.43% / 0.43%, vertex_ranker passes, top 1.90% / 2.24% (VDD / VSS) | runs 13, 15, 16 |
| Port registers near the mean clock arrival | within 39 ps | sign-off `clocks` passes for sector_acc and the top (the ranker's has no verdict yet, runs 13 and 14); the top's rst_n and bx0 registers +17.8 ps at SS | runs 15 and 16 |
| SLVT share per level | at most 35% | 6.4 / 7.3% sector_acc, 14.5 / 14.6% vertex_ranker, 1.2 / 0.3% top | runs 4, 11 and 16 |
| Utilization, final revision, after routing | 62% accumulator, 60% ranker | 63.2% and 59.5% | runs 11 and 4 |
| Die outline | about 1.6:1 | 449.3 x 285.4 um (1.57:1) | run 3 |
| Channels between partitions | at most 12 um | 6.5, 6.4 and 11.6 um | run 3 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py` |
| Placed cells, base revision | about 315,000 | 288,495 with taps after routing, without the 56 SRAM macros (K = 32, the largest allowed) | runs 1, 11 and 16 |
| Coverage, lines and branches | 90% | at least 99.66% at every level | runs 5, 12, 15 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30/20 sector_acc, 28/17 vertex_ranker, 28/19 top | runs 12 and 15 |

## What is closed and what is open

The RTL is frozen at commit `b7c7a76` (see the plan); CI runs coverage with the
bench and the mutants from then on.

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench (twelve runs, all passing), coverage and the mutant bars
at every level with every survivor answered, the constraints of every level
and mode, the flow through GDS at every level, the floorplan, revision, reset,
scan shift, equivalence and flat timing checks, and the static drop of every
level (runs 13, 15 and 16).

Open:

- DRC: 20 M4 spacing markers (38 nm against 40 nm) inside the accumulators at
  histogram bank 2's supply pins, where an M5 strap crosses the pin ends
  (run 16). sector_acc's own DRC draws (run 15 and seeds 11 to 13) found none,
  and where they arise is not traced. The fix to try, keeping the M5 straps
  off the banks' pin columns, needs the accumulator and the top laid out and
  signed off again.
- `levels` at the top: vertex_ranker has no whole run that passes. Its run 13
  timed out in the four timing audits at the default patience. The
  configuration now allows three hours, and run 14, which runs them alone, had
  not reported when this was written.
- No whole sign-off run of any final revision.
- The base revision's placed cell count is 8% below the statement's estimate
  at the largest K, and the final revision adds 26% to the ranker against the
  statement's 8% (runs 1 and 11).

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

`make handoff LEVEL=sector_acc REV=base` collects a level's hand-off views in
`build/LEVEL-REV/handoff/`: the GDS, the netlist, the parasitics, the DEF, the
constraints of both modes, and the LEF and the Liberty of each corner from the
level's abstract. The `signoff` command runs
on the same files as `signoff run signoff/LEVEL.toml -D revision=REV`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports
- [doc/design_review.rst](doc/design_review.rst): the plan review and what covers each finding
- [runs/](runs/runs.rst): the run table and records
