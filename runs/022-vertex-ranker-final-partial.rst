Run 22: a partial sign-off run of vertex_ranker final
=====================================================

No whole run of the ranker's final revision fitted in the time left (run 17
took 130 minutes for the base), so its layout checks ran alone, out of the
record, beside a CI run::

    signoff run signoff/vertex_ranker.toml -D revision=final --only size,structure,design,placement,crossings,equiv,grid,lvs,electrical,parasitics,slack,corners,gatesim,power,ir,drc,routing --out build/signoff_rnk_final_partial -j 6

It took 48 minutes. Verdict: SIGNOFF PARTIAL (not signed off), all 17 checks
passed. Not run: lock, bench, coverage, mutants, rtl, the four timing audits
(clocks, sdc, constrained, exceptions), levels, goals, faults and record.

Lines from the report::

    PASS  lvs          7 of 7 items passed, 975 s
    PASS  slack        30 of 30 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  gatesim      24 of 24 items passed, 2277 s
    PASS  routing      6 of 6 items passed, 2763 s
    PASS  drc          3 of 3 items passed, 2840 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others

Figures: setup slack +24.4 ps, where the flow read +0.01 ps (run 4), hold
slack +5.6 ps, 47.0 mW on the workload, static drop 0.36% (VDD) and 0.36%
(VSS) against 0.5%. A whole run, and then the top's final run, are still to be
made.
