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

![The top level of the final revision after routing, power mesh left out](doc/images/siwa_pvf-final-routed.png)

The partition outlines are sized to the specification's utilization (run 23):
the routed final revision lands at 62.03% in `sector_acc` and 59.99% in
`vertex_ranker`, against 62% and 60%, and every die is under its goal. On the
layouts of run 45 (flow of commit `84f19fd`), every level of both revisions
ends its whole `signoff run` in `SIGNOFF PASS`: `sector_acc` final and base
(runs 46 and 47), `vertex_ranker` final and base (runs 48 and 52) and the
top's final and base revisions (runs 51 and 53), the top's `levels` check
reading the partitions' runs of its own revision. Release 1.0 was begun from
a clean checkout of commit `3953ae9`: four of its six whole runs with the
release bars passed (run 56: `sector_acc` both revisions, `vertex_ranker` base
and the top's base revision), and `vertex_ranker` final and the top's final
revision were left for a second sitting. That checkout's build folder, with
the ledger of the four passes, has not survived on this machine, so release
1.0 is not made, and all six whole runs are to be made again. The open items
are listed below.

## Targets and results

Layout figures are from run 45 (flow of commit `84f19fd`); sign-off figures
from the whole runs 46 to 48 and 51 to 53 on those layouts; bench figures
from the same runs, but for the worst-case latency, which is from the bench
runs of run 57 (commit `3c9d422`). The runs are recorded in [runs/](runs/runs.rst), and `runs/signoff.csv`
holds the figures that the sign-off command recorded. This README's figures
stand at commit `64ca049` and later (layouts of the flow at `84f19fd`), the
worst-case latency at `3c9d422` and later. Run 56,
the release's first sitting at commit `3953ae9`, laid every level out again
with byte-identical DEFs, and its four whole runs with `--release` gave the
same figures as runs 46, 47, 52 and 53 (the bench's simulation time aside).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 763, both revisions, for the worst pair (a full event ending its slot, then an event without tracks at the next edge); 698 for a full event followed by 64 ambiguous tracks per stream, the workload's pair, which is the sign-off figure `bench_latency_cycles` | bench `test=latency`, run 57 (commit `3c9d422`), RTL; workload pair also runs 46 to 48, 51 to 53 |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload`, runs 46 to 48, 51 to 53 |
| Output bit-exact to the reference model | all runs | every bench run passes, both revisions, RTL and gate netlists | sign-off `bench`, `gatesim`, runs 46 to 48, 51 to 53; with the latency run's worst pair, run 57 (`bench` on the RTL, `gatesim` on CI's layouts of commit `fc2cd0c`) |
| Setup, SS, 5% OCV, 25 ps uncertainty | no miss | sign-off (base / final): +24.4 / +31.1 ps sector_acc, +25.8 / +24.8 ps vertex_ranker, +96.4 / +147.8 ps top; flow (base / final): +17.0 / +22.6 ps sector_acc, +2.9 / +5.4 ps vertex_ranker, +86.9 / +147.0 ps top | runs 45 to 48, 51 to 53 |
| Hold, 8 ps uncertainty, SS and FF | no miss | sign-off (base / final): +8.3 / +8.3 ps sector_acc, +7.8 / +7.8 ps vertex_ranker, +18.3 / +17.5 ps top; flow (base / final): +6.3 / +6.1, +6.3 / +4.2, +19.5 / +17.9 ps | runs 45 to 48, 51 to 53 |
| Flat timing of the whole design | no miss | setup +23.2 / +15.3 ps, hold +7.8 / +8.0 ps (base / final) | run 45 |
| Router violations, unrouted nets | none | 0 at every level and revision | run 45 |
| Static IR drop (VDD / VSS) | 0.5% per partition, 2.5% top | final: sector_acc 0.429 / 0.433%, 0.359 / 0.337% vertex_ranker, 1.43 / 1.63% top; base: sector_acc 0.429 / 0.433%, 0.292 / 0.321% vertex_ranker, 1.42 / 1.61% top | runs 46 to 48, 51 to 53 |
| Port registers near the mean clock arrival | within 39 ps | final: at most 5.2 ps sector_acc, 12.9 ps vertex_ranker, 14.2 ps top; base: 11.3 ps sector_acc, 9.8 ps vertex_ranker, 23.3 ps top | runs 46 to 48, 51 to 53 |
| Clock offset of the partitions' registers from the top's | no bound set | largest: -26.8 / +13.1 ps (base, slow / fast), -23.6 / +9.0 ps (final) | run 45 |
| SLVT share per level | at most 35% | 6.6 / 6.7% sector_acc, 17.3 / 16.8% vertex_ranker, 1.2 / 0.8% top (base / final) | run 45 |
| Utilization, final revision, after routing | 62% accumulator, 60% ranker (within 0.5 points, `make check_routed`) | 62.03% and 59.99% | run 45 |
| Die area goals | 18,790 / 33,760 / 132,940 um2 | 18,784 / 33,747 / 129,561 um2 | runs 46 to 48, 51 to 53 |
| Die outline | about 1.6:1 | 453.978 x 285.39 um (1.59:1) | run 45 |
| Channels between partitions | at most 12 um | 6.456, 6.438 and 11.61 um | run 45 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py`, run 45 |
| Placed cells | about 315,000 | 251,856 (base) and 300,010 (final) with taps, without the 56 SRAM macros (K = 32, the largest allowed); see the plan, section Final drop | run 45 |
| Coverage, lines and branches | 90% | 100% and at least 99.66% at every level | runs 46 to 48, 51 to 53 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | final: 30/20 sector_acc, 28/18 vertex_ranker, 28/20 top; base: 30/20 sector_acc, 28/18 vertex_ranker, 28/20 top | runs 46 to 48, 51 to 53 |

The top's sign-off slack and drop rest on the partitions' abstracts: its
timing uses their Liberty views (paths inside them are left out), and its drop
check takes each partition as the power of its own run, so both top figures
are estimates. Flat timing of every level's netlist and parasitics (run 45)
gives the figures across the hierarchy. The SRAMs' Liberty is typical only and is
taken with a 10% derate at every corner, so every timing figure that rests on
a macro path is an estimate too (see the plan). The flow's setup slack reads
below sign-off's because its extraction is the heavier and it times the port
budgets' reference clock early (run 30).

## What is closed and what is open

The RTL is frozen at commit `b7c7a76` (see the plan); CI runs coverage with the
bench and the mutants from then on.

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench, coverage and the mutant bars at every level, the
constraints of every level and mode, the outlines sized to the utilization
targets and checked after routing, the flow through GDS at every level and
revision, the floorplan, revision, reset, scan shift, equivalence and flat
timing checks, the hand-off views (`make handoff`, built in the release's
checkout of commit `3953ae9` from the layouts of run 56), and whole sign-off runs ending in `SIGNOFF PASS` of every level in
both revisions on the layouts of run 45 (runs 46 to 48 and 51 to 53).

Open:

- Surviving mutants, above the bars: at the ranker 7, 16, 97 and 105 (6, 16,
  97 and 105 in the base revision), which run 32 shows cannot change an
  output, and at the top 8 and 25, which run 37
  shows cannot change an output. They stand as listed survivors; no test
  catches them.
- DRC is judged on draws of windows of 10 um, not on the whole die. On the
  layouts of run 45 the draws together covered 97 and 91 of 208 windows
  (sector_acc final and base), 166 and 159 of 364 (vertex_ranker final and
  base) and 438 and 442 of 1,334 (top final and base) (runs 46 to 48 and 51 to 53, and the
  extra draws of runs 50 and 54). The rest of each layout has not been
  through the deck.
- The final revision adds 17.0% to the accumulator's synthesized cells and
  26.8% to the ranker's, against the statement's 8% (plan, section Final
  drop).
- Release 1.0 is not made. `RELEASE=1 make signoff` ran from a clean checkout
  of commit `3953ae9` (run 56): it laid out every level and revision again,
  ran the project's checks, and passed the whole runs of `sector_acc` base
  (19 minutes), `vertex_ranker` base (124), the top's base revision (72) and
  `sector_acc` final (23) with `--release`, each ending in `SIGNOFF PASS`
  with its `record` check at 16 of 16. `vertex_ranker` final (about two hours)
  and the top's final revision (about 80 minutes) have not been run with
  `--release` at that commit: six whole runs one after another take longer
  than one sitting here. The release script's ledger keeps the four passes,
  and a second sitting in the same checkout runs
  `RELEASE=1 SIGNOFF_RUNS="vertex_ranker-final siwa_pvf-final" make signoff`.
  The ledger lived in that checkout's build folder, which is lost: all six
  runs are to be made again, at a commit that holds the documents' later
  corrections.

Noticed: the sign-off command takes its figure `bench_latency_cycles`, which
the locked goal of 832 cycles reads, from the workload run alone (698, the
pair of 64 ambiguous tracks), and reports the worst over all runs as
`bench_max_latency_cycles` (763 in run 57), which no goal reads. The bench
itself fails any event over 832 cycles in every run. The top's drop of run 16 (1.90% / 2.24%) could not be reproduced; at
equal partition loads the layouts of runs 16 and 20 read the same 1.38% /
1.64% (run 26). In a scratch build without whole partition runs, the top's
`ir` check loaded the partitions with 0 mW and said nothing of it (run 26).
The top's port registers were 0.1 ps inside the 39 ps bound in run 43; with
the north register delay of run 45 the largest offset is 14.2 ps (final, run
51) and 23.3 ps (base, runs 49 and 53) at sign-off, the base revision's at
FF on the `rst_n` register, where the flow's figure of run 45 at the worse
corner was 16.1 ps: the flow's figure is the optimistic one there.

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
revision comparison. It ends with a count of passed and failed steps. Layouts
and checks run in lanes side by side, each at `CI_THREADS` (3) threads, so
that their results repeat; a clean clone of commit `fc2cd0c` with an empty
HOME passed 76 of 76 steps in 25 minutes, alone on the machine (run 57).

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
`signoff run signoff/LEVEL.toml -D revision=REV`. `make signoff` lays out every
level and revision, runs the project's checks on each, and then a whole
sign-off run of each level, one at a time and the partitions before the top,
recording the figures into `runs/signoff.csv`; with `RELEASE=1` the runs apply
the release bars instead, whose record check compares the figures with that
file, and the checkout must be clean. The project's checks run in lanes beside
the whole runs. Six whole runs one after another take longer than one sitting
here, so `SIGNOFF_RUNS="sector_acc-base ..."` names the runs of a sitting; a run
that passed is kept in a ledger of its commit and mode
(`build/signoff-all/ledger/`, with the sha256 of its report), a later sitting at
the same commit counts it while its report is unchanged, and the summary passes
only when all six have passed at that commit.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports
- [doc/integration.rst](doc/integration.rst): placing the block, its pins, budgets, power and scan hookup
- [doc/design_review.rst](doc/design_review.rst): the plan review and what covers each finding
- [runs/](runs/runs.rst): the run table and records
