Run 48: whole sign-off run of the ranker's final revision on the layout of run 45
=================================================================================

``signoff run signoff/vertex_ranker.toml -D revision=final --record -j 8`` ran
whole on the ranker's final revision of run 45 (flow of 84f19fd) in 140
minutes. Verdict: SIGNOFF PASS, 27 checks passed. ``runs/signoff.csv`` did
not change: every recorded figure equals that of run 28 on the layout of run
23, whose flow files the ranker's layout shares.

Most of the time went to the constraint audits of the SS corner, which time
every one of the ranker's ports in one session on one core each and took
from minute 32 to minute 140 of the run::

    PASS  drc          3 of 3 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2621 s
    PASS  ir           2 of 2 items passed, 2925 s
    PASS  routing      6 of 6 items passed, 3275 s
    PASS  exceptions   3 of 3 items passed, 8372 s
    PASS  constrained  19 of 19 items passed, 8374 s
    PASS  sdc          20 of 20 items passed, 8376 s

========================================  ==========================================
Figure                                    Run 48
========================================  ==========================================
Setup slack                               +24.8 ps
Hold slack                                +7.8 ps
Power                                     47.2 mW
Static drop, VDD / VSS                    0.359 / 0.337%
Port registers from the mean              12.9 ps, 0 of 1,719 over
Mutants, all / control                    28 of 30, 18 of 20 (2 and 1 proved equivalent)
Lines / branches                          100% / 99.70%
Utilization                               59.99%
DRC windows drawn                         73 of 364
========================================  ==========================================

The survivors are 7, 16, 97 and 105, the same as in run 32, which shows that
none of them can change an output.
