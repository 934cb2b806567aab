Run 33: whole sign-off run of vertex_ranker base on the sized outline, SIGNOFF PASS
===================================================================================

``signoff run signoff/vertex_ranker.toml -D revision=base --record -j 8`` ran
whole on the ranker's base revision of run 23 (flow of 3c09f54, which repairs
setup after the hold buffers; see run 23) with the bench cases of a1d2542, in
60 minutes. Verdict: SIGNOFF PASS, 27 checks passed, seven not applicable
(frozen, macros, antenna, rebuilt, levels, faults, record), and the figures
written to runs/signoff.csv.

Lines from the report::

    PASS  ir           2 of 2 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  routing      6 of 6 items passed, 1536 s
    SIGNOFF PASS vertex_ranker-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures from its report.json: setup slack +25.8 ps (the flow read +2.9 ps),
hold slack +7.8 ps, 39.0 mW on the workload, static drop 0.292% (VDD) and
0.321% (VSS), port registers at most 9.8 ps from the mean clock arrival (1,622
registers), lines 100% and branches 99.7%, and a die of 33,747 um2 against the
goal of 33,760 um2. The DRC deck ran on 73 of the 364 windows.

The mutants check caught 28 of 30 (two proved equivalent) and 18 of 20 in
control logic (one proved equivalent). The survivors are 6, 16, 97 and 105,
the same changes as the final revision's 7, 16, 97 and 105, which run 32 shows
cannot change an output.
