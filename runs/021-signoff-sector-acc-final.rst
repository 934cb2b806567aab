Run 21: whole sign-off run of sector_acc final, SIGNOFF PASS
============================================================

``signoff run signoff/sector_acc.toml -D revision=final --record -j 8`` ran
whole on the final revision laid out in run 18 (flow of 5223aae), beside a CI
run of commit 595e923, in 22 minutes. Verdict: SIGNOFF PASS, 27 checks passed,
seven not applicable (frozen, antenna, rebuilt, levels, goals, faults,
record), and the figures written to runs/signoff.csv. It is the first whole
sign-off run of a final revision.

Lines from the report::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  clocks       10 of 10 items passed, 878 s
    PASS  mutants      2 of 2 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1308 s
    SIGNOFF PASS sector_acc-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures from its report.json: setup slack +30.1 ps, hold slack +7.2 ps,
138.4 mW on the workload, static drop 0.429% (VDD) and 0.433% (VSS) against
0.5% (the same as the base, since both revisions have the same grid and
memories, and the memories set the drop), port registers at most 11.0 ps from
the mean clock arrival, mutants 30 of 30 and 20 of 20 in control logic, lines
100% and branches 99.67%. The DRC deck ran on 42 of the 208 windows.

The final revisions of the ranker and the top have had no whole run; the
top's ``levels`` would need the ranker's final run to pass first.
