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

The design is **not signed off**. Every level of both revisions is routed to
GDS with no router violation and no setup or hold miss at either corner, and
flat timing of the whole design passes. The sign-off command ran whole on
sector_acc base (run 8: 26 checks pass, IR drop fails) and on the top's base
revision (run 9: every check that reported passes but IR drop); vertex_ranker
base passed every check that reported in runs 6 and 7, but no single run of it
finished. The open items are listed below and in `signoff/pending`.

## Targets and results

Bench figures are from commit `6af6077`, layout figures from the flow of
`f365e13` (vertex_ranker base of `0407991` and the top's base of `adad6ba`, as
the run table gives), sign-off figures from runs 6 to 9; the runs are recorded
in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 698 (worst pair), both revisions | bench `test=latency`, run 2 |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload` |
| Output bit-exact to the reference model | all runs | 12 of 12 runs pass, both revisions, RTL and gate netlists | sign-off `bench`, `gatesim` |
| Setup, SS, 5% OCV, 25 ps uncertainty | no miss | worst +17.1 / +14.6 ps sector_acc, +12.6 / +0.01 ps vertex_ranker, +71 / +129 ps top (base / final); sign-off slack passes on every base level | runs 4, 6, 8, 9 |
| Hold, 8 ps uncertainty, SS and FF | no miss | worst +5.9 / +5.8 ps sector_acc, +5.3 / +6.4 ps vertex_ranker, +11.2 / +11.0 ps top | run 4 |
| Flat timing of the whole design | no miss | setup +19.3 / +19.1 ps, hold +5.3 / +6.1 ps | runs 4 and 7 |
| Router violations, unrouted nets | none | 0 at every level | run 4 |
| SLVT share per level | at most 35% | 5.3 / 6.0% sector_acc, 14.5 / 14.6% vertex_ranker, 1.1 / 1.9% top | run 4 |
| Utilization, final revision, after routing | 62% accumulator, 60% ranker | 63.2% and 59.5% | run 4 |
| Die outline | about 1.6:1 | 449.3 x 285.4 um (1.57:1) | run 3 |
| Channels between partitions | at most 12 um | 6.5, 6.4 and 11.6 um | run 3 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py` |
| Placed cells, base revision | about 315,000 | 286,917 with taps after routing (K = 32, the largest allowed) | runs 1, 4 and 7 |
| Coverage, lines and branches | 90% | at least 99.66% at every level | run 5 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30/20 sector_acc, 27/15 vertex_ranker, 28/19 top | run 5 |
| Static IR drop | 0.5% per partition, 2.5% top | vertex_ranker 0.5% passes; sector_acc 2.25% and top 5.24% fail | runs 6, 8, 9 |

## What is closed and what is open

The RTL is frozen at commit `b7c7a76` (see the plan); CI runs coverage with the
bench and the mutants from then on.

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench (twelve runs, all passing), coverage and the mutant bars
at every level, the constraints of every level and mode, the flow through GDS at
every level, and the floorplan, revision, reset, scan shift, equivalence and
flat timing checks.

Open:

- Static IR drop: sector_acc 2.25% against its 0.5% (run 8), and the top 5.24%
  against its 2.5% (run 9). Run 10 has a trial grid for sector_acc at 0.36% by
  the project's estimate, not yet in the flow.
- A finished whole `signoff run` of vertex_ranker, of the top with the
  partitions' runs passing (`levels`), and of every final revision; the
  records in `runs/signoff.csv`.
- Three ranker mutants that no test reaches yet (the bars are met).
- The base revision's placed cell count is 9% below the statement's estimate
  at the largest K, and the final revision adds 26% to the ranker against the
  statement's 8% (run 1).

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
