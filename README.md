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

![The top level of the base revision after placement](doc/images/siwa_pvf-base-placed.png)

The design is **not signed off**. Every level of both revisions is synthesized
and placed on its floorplan; clock trees, routing, GDS and the sign-off runs are
open (see below).

## Targets and results

Bench figures are from commit `b7c7a76`, placement figures from `2b7c043` (RTL
of `8424b79`); the runs are recorded in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 698 (worst pair), both revisions | bench `test=workload`, `test=latency` |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload` |
| Output bit-exact to the reference model | all runs | 12 of 12 runs pass, both revisions | sign-off `bench` at every level |
| Setup at SS, 5% OCV, 25 ps uncertainty | WNS 0 | placed: worst +72 / +55 ps (sector_acc base/final), +28 / +24 ps (vertex_ranker), +54 / +113 ps (top) | run 3 |
| Hold, 8 ps uncertainty, SS and FF | no miss | not yet judged (before clock tree) | open |
| SLVT share per level | at most 35% | 5.0 / 6.2% sector_acc, 13.5 / 15.0% vertex_ranker, 0.7 / 2.0% top | run 3 |
| Utilization, final revision | 62% accumulator, 60% ranker, after routing | placed: 59.9% and 56.2% | run 3 |
| Die outline | about 1.6:1 | 449.3 x 285.4 um (1.57:1) | run 3 |
| Channels between partitions | at most 12 um | 6.5, 6.4 and 11.6 um | run 3 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py` |
| Placed cells, base revision | about 315,000 | 250,225 with taps (K = 32, the largest allowed) | run 1 |
| Static IR drop | 3% in all, 2.5% top and 0.5% per partition | not yet run | open |

## What is closed and what is open

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench (twelve runs, all passing), the constraints of every level and
mode, the flow to placement at every level, the floorplan and revision checks, and
mutants at sector_acc (both bars met, four survivors being answered).

Open: clock trees, routing, GDS and abstracts from routed partitions; the whole
`signoff run` at every level; coverage; the scan shift, four-state and flat timing
scripts; equivalence of the final netlists; IR drop. The base revision's placed
cell count is 21% below the statement's estimate at the largest K, and the final
revision adds 26% to the ranker against the statement's 8% (run 1).

## Building and testing

You need the machine's EDA tools (see [tools/README.rst](tools/README.rst) for the
synthesis, layout, simulation and equivalence tools and their versions), the open
OpenROAD for pictures, Verilator, Python 3 and the sign-off command `signoff`,
which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs:

    make ci

It runs the lock check, the model's self-test, the case check, the bench and
mutants at every level, the flow to placement of every level and revision, and the
floorplan, constraint, early sign-off and revision checks.

One level by stage: `make synth|floorplan|scan|place LEVEL=sector_acc REV=base`
(outputs in `build/LEVEL-REV/`), `make check` and `make constraints` for the
placed level, `make abstracts LEVEL=siwa_pvf` before the top, and `make image`
for a picture. The bench by hand is described in [tb/README.rst](tb/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports
- [doc/design_review.rst](doc/design_review.rst): the plan review and what covers each finding
- [runs/](runs/runs.rst): the run table and records
