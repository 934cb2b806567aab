Run 35: more DRC draws of the partitions' layouts of run 23
===========================================================

The sign-off command's ``drc`` check draws a fifth of a layout's windows of
10 um. To widen that on the layouts of run 23, the check was run alone with
other seeds, each in a folder of its own, beside the whole runs::

    signoff run signoff/LEVEL.toml -D revision=REV --only drc --seed N --out /var/cache/drc/LEVEL-REV-seedN -j 2   (-j 3 for the ranker)

.. csv-table::
   :header: "Layout", "Draws", "Verdict", "Windows covered together"

   "sector_acc final", "run 27, seeds 31 and 32", "all PASS", "96 of 208 (46%)"
   "sector_acc base", "run 34, seeds 31 and 32", "all PASS", "91 of 208 (44%)"
   "vertex_ranker final", "run 28, seed 31", "all PASS", "127 of 364 (35%)"
   "vertex_ranker base", "run 33, seed 31", "all PASS", "124 of 364 (34%)"
   "siwa_pvf final", "run 31", "FAIL on M4.W.3 (run 31)", "267 of 1,334 (20%)"

The windows covered together were counted by ``scripts/drc_coverage.py``,
which finds each window of a draw from the clipped GDS that the check leaves
and places it on the window grid of the count that the check names. It fails
when two windows of one draw fall on one place, as it did on the top's draw
(267 windows on 264 places), so the top's figure is the check's own count of
one draw. Random draws overlap: the second extra draw of the accumulator
added 22 new windows of 42.

No extra draw of the top was made, each taking about 40 minutes. More than
half of every partition's windows and four fifths of the top's have not been
through the deck.
