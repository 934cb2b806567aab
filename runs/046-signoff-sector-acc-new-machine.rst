Runs 46 and 47: whole sign-off runs of the accumulator on the layouts of run 45
===============================================================================

``signoff run signoff/sector_acc.toml -D revision=R --record -j 8`` ran whole
on the accumulator layouts of run 45 (flow of 84f19fd): the final revision as
run 46, in 22 minutes, and the base revision as run 47, in 19 minutes, while
CI and the extra DRC draws of run 50 ran beside them. Both end in SIGNOFF
PASS with 28 checks passed, and ``runs/signoff.csv`` did not change: every
recorded figure equals that of runs 39 and 40 on the layouts of run 38.

Lines from the base revision's report::

    PASS  routing      6 of 6 items passed, 757 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1114 s
    SIGNOFF PASS sector_acc-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ================  ================
Figure                      Final (run 46)    Base (run 47)
==========================  ================  ================
Setup slack                 +31.1 ps          +24.4 ps
Hold slack                  +8.3 ps           +8.3 ps
Power                       138.4 mW          137.2 mW
Static drop, VDD / VSS      0.429 / 0.433%    0.429 / 0.433%
Port registers from mean    5.2 ps            11.3 ps
Mutants, all / control      30/30, 20/20      30/30, 20/20
Lines / branches            100% / 99.67%     100% / 99.66%
Utilization                 62.03%            56.81%
DRC windows drawn           42 of 208         42 of 208
==========================  ================  ================

The bench of both runs is that of commit 84f19fd, with the eighth event of
the ``reassign`` run (run 37).
