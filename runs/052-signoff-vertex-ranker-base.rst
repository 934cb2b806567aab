Run 52: whole sign-off run of the ranker's base revision on the layout of run 45
================================================================================

``signoff run signoff/vertex_ranker.toml -D revision=base --record -j 8`` ran
whole on the ranker's base revision of run 45 (flow of 84f19fd) in 100
minutes, alone on the machine for most of that time. Verdict: SIGNOFF PASS,
27 checks passed. ``runs/signoff.csv`` did not change: every recorded figure
equals that of run 33 on the layout of run 23, which the layout of run 45
repeats in every stage figure.

As in run 48, the constraint audits of the SS corner took most of the run,
from minute 45 to minute 100::

    PASS  drc          3 of 3 items passed, 2041 s
    PASS  mutants      2 of 2 items passed, 2192 s
    PASS  ir           2 of 2 items passed, 2237 s
    PASS  routing      6 of 6 items passed, 2675 s
    PASS  exceptions   3 of 3 items passed, 6055 s
    PASS  constrained  19 of 19 items passed, 6056 s
    PASS  clocks       10 of 10 items passed, 6056 s
    PASS  sdc          20 of 20 items passed, 6058 s

========================================  ==========================================
Figure                                    Run 52
========================================  ==========================================
Setup slack                               +25.8 ps
Hold slack                                +7.8 ps
Power                                     39.0 mW
Static drop, VDD / VSS                    0.292 / 0.321%
Port registers from the mean              9.8 ps (SS), 0 of 1,622 over
Mutants, all / control                    28 of 30, 18 of 20 (2 and 1 proved equivalent)
Lines / branches                          100% / 99.69%
Die area                                  33,747 um2 (goal 33,760)
DRC windows drawn                         73 of 364
========================================  ==========================================

The survivors are 6, 16, 97 and 105, as in run 33: the same changes as the
final revision's 7, 16, 97 and 105 (6 and 7 both hold the reset of
``u_broadcast.holdoff`` in ``rtl/rnk_broadcast.v:127`` off), which run 32
shows cannot change an output.

With the two extra draws of run 50 the ranker's base layout has been through
the deck in 159 of its 364 windows (44%)::

    drc coverage: build/signoff/vertex_ranker-base: 73 windows, 73 new
    drc coverage: /var/cache/so/drc-vertex_ranker-base-31: 73 windows, 51 new
    drc coverage: /var/cache/so/drc-vertex_ranker-base-32: 73 windows, 35 new
    drc coverage: 159 of 364 windows (44%) in 3 draws
