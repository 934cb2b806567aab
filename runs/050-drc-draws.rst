Run 50: more DRC draws of the partitions' layouts of run 45
===========================================================

The sign-off command's ``drc`` check draws about a fifth of a layout's windows
of 10 um. On the partitions' layouts of run 45 the check was run alone with
the seeds 31 and 32, each in a folder of its own, beside the whole runs::

    signoff run signoff/LEVEL.toml -D revision=REV --only drc --seed N --out FOLDER -j 4   (-j 3 for the ranker)

Every draw passes. ``scripts/drc_coverage.py`` counted the windows that the
draws and the whole runs' own draws covered together:

.. csv-table::
   :header: "Layout", "Draws", "Minutes a draw", "Windows covered together"

   "sector_acc final", "run 46, seeds 31 and 32", "11 and 13", "97 of 208 (47%)"
   "sector_acc base", "run 47, seeds 31 and 32", "15 each", "91 of 208 (44%)"
   "vertex_ranker final", "run 48, seeds 31 and 32", "30 and 31", "166 of 364 (46%)"
   "vertex_ranker base", "seeds 31 and 32 (no whole run)", "32 and 36", "118 of 364 (32%)"

The script's lines for the ranker's final revision::

    drc coverage: build/signoff/vertex_ranker-final: 73 windows, 73 new
    drc coverage: /var/cache/so/drc-vertex_ranker-final-31: 73 windows, 54 new
    drc coverage: /var/cache/so/drc-vertex_ranker-final-32: 73 windows, 39 new
    drc coverage: 166 of 364 windows (46%) in 3 draws

A draw of the top's final revision with seed 31 was started and stopped
after 15 minutes, so that the whole run of the top could have the cores; the
top has only the draw of its whole run (267 of 1,334 windows). More than half
of every partition's windows and four fifths of the top's have not been
through the deck on these layouts.
