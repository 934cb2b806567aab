Run 15: whole sign-off run of sector_acc base, signed off
=========================================================

``signoff run signoff/sector_acc.toml --record -j 8`` ran whole on the routed
base revision of the accumulator with the grid of run 11 (flow of ea3df5c,
cases of 4df7e0e), in 20 minutes. Verdict: SIGNOFF PASS, 27 checks passed,
six not applicable (frozen, antenna, rebuilt, levels, goals, faults) and
``record`` written to runs/signoff.csv.

Lines from the report::

    PASS  slack        36 of 36 items passed, 327 s
    PASS  clocks       10 of 10 items passed, 615 s
    PASS  sdc          20 of 20 items passed, 616 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  bench        15 of 15 items passed, 799 s
    PASS  gatesim      24 of 24 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1190 s
    SIGNOFF PASS sector_acc-base: 27 passed

==========================  ==============  ==============
Figure                      Run 8           Run 15
==========================  ==============  ==============
Static drop VDD / VSS       2.25% / 2.18%   0.43% / 0.43%
Setup slack (sign-off)      +30.2 ps        +30.0 ps
Hold slack (sign-off)       +6.1 ps         +6.6 ps
Power on the workload       136.9 mW        137.1 mW
Wire length                 236,345 um      240,491 um
Mutants, all / control      30 / 20         30 / 20
==========================  ==============  ==============

Notes the run gives and that stand as they are: the rtl check rests 4 of its
28,998 compare points (``u_weight.s1_cross[6..9]``) on 20,000 random cycles,
the DRC deck ran on 42 of the die's 208 windows, and the memories' power and
timing come from their Liberty views and the specification's 3 mW, so the
drop and the paths through them are estimates.
