Run 27: whole sign-off run of sector_acc final on the sized outline, SIGNOFF PASS
=================================================================================

``signoff run signoff/sector_acc.toml -D revision=final --record -j 6`` ran
whole on the final revision of run 23 (flow of cdd7802; the later flow
commits leave its DEF as it was) in 24 minutes. Verdict: SIGNOFF PASS, 28
checks passed, six not applicable (frozen, antenna, rebuilt, levels, faults,
record), and the figures written to runs/signoff.csv. The ``goals`` check
passes the die goal of 18,790 um2 with 18,784 um2.

Lines from the report::

    PASS  ir           2 of 2 items passed, 682 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sector_acc-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report.json: setup slack +31.8 ps, hold slack +8.3 ps, 138.4
mW on the workload, static drop 0.429% (VDD) and 0.433% (VSS) at the upper
ambiguous list's supply pins, port registers at most 5.2 ps from the mean
clock arrival, mutants 30 of 30 and 20 of 20 in control logic, lines 100% and
branches 99.67%. The DRC deck ran on 42 of the 208 windows.
