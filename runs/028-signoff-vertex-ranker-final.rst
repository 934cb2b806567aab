Run 28: whole sign-off run of vertex_ranker final, SIGNOFF PASS
===============================================================

``signoff run signoff/vertex_ranker.toml -D revision=final --record -j 8`` ran
whole on the ranker's final revision of run 23 (flow of 72a7d19; the later
flow commits leave its DEF as it was) in 73 minutes, the four timing audits
taking the last 45. Verdict: SIGNOFF PASS, 27 checks passed, seven not
applicable (frozen, macros, antenna, rebuilt, levels, faults, record), and the
figures written to runs/signoff.csv. It is the first whole run of the ranker's
final revision.

Lines from the report::

    PASS  slack        30 of 30 items passed, 751 s
    PASS  drc          3 of 3 items passed, 1272 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1435 s
    PASS  clocks       10 of 10 items passed, 4019 s
    SIGNOFF PASS vertex_ranker-final: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures from its report.json: setup slack +24.8 ps (the flow read +5.4 ps, see
run 30), hold slack +7.8 ps, 47.2 mW on the workload, static drop 0.359% (VDD)
and 0.337% (VSS), port registers at most 12.9 ps from the mean clock arrival
(1,719 registers), lines 100% and branches 99.7%, and a die of 33,747 um2
against the goal of 33,760 um2.

The mutants check passed its bars with 27 of 30 caught (two proved
equivalent) and 15 of 20 in control logic (one proved equivalent). Eight
mutants survived: 7, 16 and 26 of the whole draw and 91, 92, 97, 101 and 105
in control logic. They are listed as open in the README until the bench
catches them.
