Run 55: the release bars tried on two levels' layouts of run 45
================================================================

To see whether the layouts of run 45 meet the release bars before release
1.0 is built from a clean checkout, the sign-off command was run whole with
``--release`` on two levels, each in a folder of its own, so that the runs
of the same layouts under ``build/signoff`` stayed as they were::

    signoff run signoff/sector_acc.toml -D revision=final --release --out FOLDER -j 6
    signoff run signoff/siwa_pvf.toml -D revision=final --release --out FOLDER -j 6

=====================  ========  ===============================================
Level and revision     Minutes   Verdict
=====================  ========  ===============================================
sector_acc final       20        SIGNOFF PASS, 29 passed; record 16 of 16 items
siwa_pvf final         82        SIGNOFF PASS, 30 passed; record 16 of 16 items
=====================  ========  ===============================================

With ``--release`` the ``record`` check compares the figures with
``runs/signoff.csv`` (within 2%, a slack within 2% of the period), and passes
on both. The top's ``levels`` check read the partitions' runs 46 and 48 under
``build/signoff``. The top's release trial ran beside the DRC draws of run 54.

These are trials on a working checkout, not release 1.0: the release needs
``RELEASE=1 make signoff`` from a clean checkout, which lays out every level
again and runs all six levels and revisions with ``--release``. The ranker's
revisions and the top's and accumulator's base revisions were not tried with
the release bars.
