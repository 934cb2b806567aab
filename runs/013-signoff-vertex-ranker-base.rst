Run 13: whole sign-off run of vertex_ranker base
================================================

``signoff run signoff/vertex_ranker.toml --record -j 8`` ran whole on the
routed base revision of the ranker (layout of runs 7 and 4, flow of 0407991,
cases of 6af6077), beside layout runs of the other levels, in 95 minutes.
Verdict: SIGNOFF FAIL, 22 checks passed, ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` ended in an error, ``record`` failed, seven not applicable.

Lines from the report::

    PASS  bench        15 of 15 items passed, 132 s
    PASS  rtl          5 of 5 items passed, 1793 s
    PASS  gatesim      24 of 24 items passed, 1828 s
    PASS  slack        30 of 30 items passed, 1858 s
    PASS  ir           2 of 2 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 2858 s
    PASS  routing      6 of 6 items passed, 3134 s
    ERROR sdc          0 of 1 items passed, 5677 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vertex_ranker:record: remove the row
    figures: setup_slack_ns=0.025101 hold_slack_ns=0.005225 power_mw=38.513 synth_cells=86362

The four timing audits share one session a corner and mode, which times every
port of the level; after an hour it had passed 1,429 of the ranker's 1,744
ports and stopped at the command's default patience. signoff/vertex_ranker.toml
and signoff/siwa_pvf.toml now set ``patience = 3``, and the four checks run
again alone (run 14).

The record row of the pending list was taken out while the run was going, but
the command reads the list when it starts, so ``record`` failed on the row.
The run wrote its figures to runs/signoff.csv, which is committed with this
record. The mutant check ran on the cases before run 12 (27 of 30, 15 of 20
caught); run 12 gives the figures with the new cases.

The ranker's power, 38.5 mW on the workload, is what the top's drop check takes
for ``u_ranker``. Its own drop passes against its 0.5%.
