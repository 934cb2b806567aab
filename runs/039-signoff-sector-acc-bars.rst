Runs 39 and 40: whole sign-off runs of the accumulator with the pin bars
========================================================================

``signoff run signoff/sector_acc.toml -D revision=R --record -j 8`` ran whole
on the accumulator layouts of run 38 (flow of 0e0f297): the final revision as
run 39 and the base revision as run 40, each in about 10 minutes. Both end in
SIGNOFF PASS with 28 checks passed. The bench of both runs is the one of
commit 0e0f297, before the ``reassign`` run's eighth event (run 37).

Lines from the final revision's report::

    PASS  routing      6 of 6 items passed, 388 s
    PASS  drc          3 of 3 items passed, 532 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28, fakeregfile_128x64
    PASS  ir           2 of 2 items passed, 616 s
    SIGNOFF PASS sector_acc-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ================  ================
Figure                      Final (run 39)    Base (run 40)
==========================  ================  ================
Setup slack                 +31.1 ps          +24.4 ps
Hold slack                  +8.3 ps           +8.3 ps
Power                       138.4 mW          137.2 mW
Static drop, VDD / VSS      0.429 / 0.433%    0.429 / 0.433%
Port registers from mean    5.2 ps            11.3 ps
Mutants, all / control      30/30, 20/20      30/30, 20/20    
Utilization                 62.03%            56.81%
DRC windows drawn           42 of 208         42 of 208
==========================  ================  ================

The figures are within 1 ps and 0.001 points of runs 27 and 34 on the layouts
of run 23. The bars lie on the memories' pins, which these runs draw from the
LEF, so the accumulator's own checks see the same metal as before. Both runs
wrote their figures to ``runs/signoff.csv``.
