Run 7: vertex_ranker base rebuilt, and the checks that run 6 did not finish
==========================================================================

After run 6, vertex_ranker base was laid out again with the flow of commit
0407991, which removes the old scan-output drivers and repairs hold after
routing: setup +12.6 ps and hold +19.6 ps at the slow corner, +96.0 and
+5.3 ps at the fast one, 0 router violations, 0 unrouted nets. The sign-off
command then ran the checks that had failed or not reported in run 6 on the
new layout::

    signoff run signoff/vertex_ranker.toml --only structure,drc,clocks,sdc,constrained,exceptions,mutants

``structure`` passed (7 of 7 items; the 114 unread inputs listed with their
reasons, no net with two drivers), ``drc`` passed (3 of 3 items, after 88
minutes beside the CI run and two other sign-off runs) and ``mutants`` passed
(2 of 2 items). ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not
reported when this record was written; the early check of the same layout in
CI passes ``sdc``, ``constrained`` and ``exceptions`` with ideal clocks.

What this leaves open: no single sign-off run of vertex_ranker has finished.
Run 6 passed 19 checks on the older layout, and this run covers the rest only
in part, so the ranker stands without a verdict and without a row in
runs/signoff.csv (signoff/pending).
