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
the routed final revision lands at 62.04% in `sector_acc` and 59.99% in
`vertex_ranker`, against 62% and 60%, and every die is under its goal. On
these outlines, `sector_acc` final (run 27) and `vertex_ranker` final (run 28)
end their whole `signoff run` in `SIGNOFF PASS`. The top's final revision
(run 31) passes every check but `drc`, which fails on 189 M4.W.3 markers that
lie on the pins of the memories nested in the accumulators; sign-off leaves
those pins out at the top, so the item stands as a `tool:` row in
`signoff/pending`, and the design is **not signed off**. Of the base revision on the sized outlines, `vertex_ranker` (run 33) and
`sector_acc` (run 34) pass their whole runs. The top's base revision (run 36) fails `electrical` on
one pin (a repair buffer's input at 0.3296 ns of slew against 0.32 ns at SS)
besides the same drc markers, which stand open by the tool row.
The open items are listed below.

## Targets and results

Layout figures are from run 23 (flow of commit `3c09f54`); sign-off figures
from runs 27, 28 and 31 (final) and runs 33, 34 and 36 (base); bench figures from run 28
and the `reassign` cases of commit `a1d2542`. The runs are recorded in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures that the
sign-off command recorded. This README's figures stand at commit `22ff7d4` and later.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, last track word to last vertex word | at most 832 cycles | 698 (worst pair), both revisions | bench `test=latency`, runs 27, 28, 31 |
| Throughput | one event per 576 cycles | 576 cycles per event | bench `test=workload`, runs 27, 28, 31 |
| Output bit-exact to the reference model | all runs | 12 of 12 runs pass, both revisions, RTL and gate netlists | sign-off `bench`, `gatesim`, runs 27, 28, 31 |
| Setup, SS, 5% OCV, 25 ps uncertainty | no miss | sign-off (base / final): +24.4 / +31.8 ps sector_acc, +25.8 / +24.8 ps vertex_ranker, +142.5 / +117.0 ps top; flow (base / final): +17.0 / +22.5 ps sector_acc, +2.9 / +5.4 ps vertex_ranker, +146.0 / +114.1 ps top | runs 23, 27, 28, 31, 33, 34 |
| Hold, 8 ps uncertainty, SS and FF | no miss | sign-off (base / final): +8.3 / +8.3 ps sector_acc, +7.8 / +7.8 ps vertex_ranker, +14.5 / +16.7 ps top; flow (base / final): +6.2 / +6.9, +6.3 / +4.2, +17.8 / +19.1 ps | runs 23, 27, 28, 31, 33, 34 |
| Flat timing of the whole design | no miss | setup +22.9 / +15.3 ps, hold +7.8 / +8.0 ps (base / final) | run 23 |
| Router violations, unrouted nets | none | 0 at every level and revision | run 23 |
| Static IR drop (VDD / VSS) | 0.5% per partition, 2.5% top | final: sector_acc 0.429 / 0.433%, vertex_ranker 0.359 / 0.337%, top 1.43 / 1.63%; base: sector_acc 0.429 / 0.433%, vertex_ranker 0.292 / 0.321%, top 1.42 / 1.61% | runs 27, 28, 31, 33, 34, 36 |
| Port registers near the mean clock arrival | within 39 ps | final: at most 5.2 ps sector_acc, 12.9 ps vertex_ranker, 17.2 ps top; base: 11.3 ps, 9.8 ps, 8.9 ps top | runs 27, 28, 31, 33, 34, 36 |
| Clock offset of the partitions' registers from the top's | no bound set | largest: +13.8 / +10.5 ps (base, slow / fast), -19.0 / +14.5 ps (final) | runs 23, 29 |
| SLVT share per level | at most 35% | 6.7 / 6.7% sector_acc, 17.3 / 16.8% vertex_ranker, 0.2 / 0.3% top (base / final) | run 23 |
| Utilization, final revision, after routing | 62% accumulator, 60% ranker (within 0.5 points, `make check_routed`) | 62.04% and 59.99% | run 23 |
| Die area goals | 18,790 / 33,760 / 132,940 um2 | 18,784 / 33,747 / 129,561 um2 | runs 23, 27, 28, 31 |
| Die outline | about 1.6:1 | 453.978 x 285.39 um (1.59:1) | run 23 |
| Channels between partitions | at most 12 um | 6.456, 6.438 and 11.61 um | run 23 |
| Pins and macros identical in both revisions | identical | identical at every level | `scripts/compare_revisions.py`, run 23 |
| Placed cells | about 315,000 | 251,838 (base) and 299,848 (final) with taps, without the 56 SRAM macros (K = 32, the largest allowed); see the plan, section Final drop | run 23 |
| Coverage, lines and branches | 90% | 100% and at least 99.67% at every level | runs 27, 28, 31 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | final: 30/20 sector_acc (run 27), 28/18 vertex_ranker (run 32, after new stimulus; 27/15 in run 28), 28/18 top (run 31); base: 30/20 sector_acc, 28/18 vertex_ranker (runs 33, 34), 28/19 top (run 36) | runs 27, 28, 31 to 34, 36 |

The top's sign-off slack and drop rest on the partitions' abstracts: its
timing uses their Liberty views (paths inside them are left out), and its drop
check takes each partition as the power of its own run, so both top figures
are estimates. Flat timing of every level's netlist and parasitics (run 23)
gives the figures across the hierarchy. The SRAMs' Liberty is typical only and is
taken with a 10% derate at every corner, so every timing figure that rests on
a macro path is an estimate too (see the plan). The flow's setup slack reads
below sign-off's because its extraction is the heavier and it times the port
budgets' reference clock early (run 30).

## What is closed and what is open

The RTL is frozen at commit `b7c7a76` (see the plan); CI runs coverage with the
bench and the mutants from then on.

Closed: the interface specification, the reference model, the RTL of both
revisions, the bench (twelve runs, all passing), coverage and the mutant bars
at every level, the constraints of every level and mode, the outlines sized
to the utilization targets and checked after routing, the flow through GDS at
every level and revision, the floorplan, revision, reset, scan shift,
equivalence and flat timing checks, the hand-off views (`make handoff`), and
whole sign-off runs ending in `SIGNOFF PASS` of `sector_acc` and `vertex_ranker` in both revisions on the sized outlines
(runs 27, 28, 33 and 34).

Open:

- The top's final revision (run 31): `drc` fails on 189 M4.W.3 markers, all
  on the M4 supply pins of the ambiguous lists inside `u_acc2`, where sign-off
  at the top leaves the nested memories' pins out. The row
  `siwa_pvf:drc:rule/M4.W.3` (`tool:`) in `signoff/pending` stands for it, and
  `scripts/check_marker_pins.py` finds every marker on such a pin. A run with
  the row would end in `SIGNOFF OPEN`; none was made.
- The top's base revision (run 36): `electrical` fails on one pin,
  `rebuffer2339/A`, at 0.3296 ns of slew against 0.32 ns at SS (0.3232 at TT,
  0.3201 at FF); the cause was not traced. `drc` finds the same 189 M4.W.3
  markers, open by the tool row. The design is not signed off.
- Surviving mutants, above the bars: at the ranker's final revision 7, 16, 97
  and 105, which run 32 shows cannot change an output, and at the top's final
  revision 8, 25, 95 and 109 (run 31), not yet answered. The new `reassign`
  stimulus (run 32) has not been through the mutants of the base revisions or
  the top.
- DRC is judged on draws of windows. With the extra draws of run 35, the windows that have been through the
  deck on the layouts of run 23 are 96 of 208 (sector_acc final), 91 of 208
  (sector_acc base), 127 of 364 (vertex_ranker final), 124 of 364
  (vertex_ranker base) and 267 of 1,334 (top final, one draw). Run 31's
  markers were in windows that the accumulator's own draws cannot show.
- The final revision adds 17.0% to the accumulator's cells and 26.8% to the
  ranker's, against the statement's 8% (plan, section Final drop).
- Release 1.0 is not made: `make signoff` (every level and revision, the
  project's checks and a whole run of each) has not run from a clean checkout,
  and the release needs nothing open.

Noticed: the top's drop of run 16 (1.90% / 2.24%) could not be reproduced; at
equal partition loads the layouts of runs 16 and 20 read the same 1.38% /
1.64% (run 26). In a scratch build without whole partition runs, the top's
`ir` check loaded the partitions with 0 mW and said nothing of it (run 26).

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
