Run 56: release 1.0, first sitting at commit 3953ae9
====================================================

Release 1.0 is built from a clean checkout of commit ``3953ae9`` with
``RELEASE=1 make signoff`` (``scripts/signoff_all.sh``). Six whole runs one
after another take six to seven hours here, more than one sitting leaves, so
the release script keeps each passed run in a ledger of its commit and mode
(``build/signoff-all/ledger/COMMIT-release/``, with the sha256 of the run's
report), and ``SIGNOFF_RUNS`` names the runs of one invocation. A later
invocation at the same commit counts a kept run while its report is
unchanged, and its summary passes only when all six have passed at that
commit.

Checkout
--------

The checkout is a clone of ``3953ae9`` beside the working one, with
``git status`` empty, and its build folder a link to a cache folder of its
own, empty at the start. A first clone placed inside the cache folder was
stopped after its first run (``sector_acc`` base, SIGNOFF PASS in 19
minutes): its ``lock`` check was N/A, since no locked files lie beside that
checkout to compare with. In the clone used here ``lock`` passes (0 of 3
locked files missing or changed).

Layouts
-------

The script laid out all six levels and revisions again at four threads: the
four partitions side by side (3 to 9 minutes each), then both tops (3 minutes
each). Every routed DEF is byte-identical to run 45's. The GDS files differ
from run 45's only in the dates of their library and structure headers: a
comparison record by record that leaves the dates out found all six equal.
So the figures of the layout rows of run 45 stand for run 56.

Whole runs
----------

``signoff run signoff/LEVEL.toml -D revision=REV --release -j 8``, one at a
time, the project's checks running in lanes beside the first run of each
invocation:

=====================  ==========  =======  ====================================
Level and revision     Invocation  Minutes  Verdict
=====================  ==========  =======  ====================================
sector_acc base        1           19       SIGNOFF PASS, 29 pass, 5 N/A
vertex_ranker base     1           124      SIGNOFF PASS, 28 pass, 6 N/A
siwa_pvf base          2           72       SIGNOFF PASS, 30 pass, 4 N/A
sector_acc final       2           23       SIGNOFF PASS, 29 pass, 5 N/A
vertex_ranker final    none                 not run, left for the second sitting
siwa_pvf final         none                 not run, left for the second sitting
=====================  ==========  =======  ====================================

The first invocation named the four partition runs. Its ranker run took 124
minutes (the constraint audits from minute 25 to the end), so the
ranker's final run could not have ended within the sitting; the first
invocation was stopped once the ranker's base run had passed, and a second
one named the top's base run and ``sector_acc`` final, so that the base
revision is whole in this sitting.

Every ``record`` check passed 16 of 16 items against ``runs/signoff.csv``.
Each figure of the partitions' runs equals that of runs 47 and 52 on the
layouts of run 45, and each figure of the top's base run equals that of run 53,
except the bench's simulation time. The top's ``levels`` check read the
release runs of ``sector_acc`` base and ``vertex_ranker`` base in the same
build folder (both PASS).

Project checks
--------------

The first invocation's lanes ran beside the accumulator's run; that
invocation was stopped before it collected them. The second invocation ran
every project check again beside the top's run and passed all of them: the
six layouts (up to date, 0 to 13 s), the partitions' netlists and cell
models, and for every level and revision the stage report, floorplan,
routed utilization (final partitions), constraint, four-state reset, scan
shift and equivalence checks, flat timing of both revisions and the
revision comparison of every level. Its summary: 58 passed, 2 failed, the
two failures being the runs not made (``vertex_ranker`` final and
``siwa_pvf`` final, "not run in this sitting, and not passed at this
commit").

Hand-off
--------

``make handoff HANDOFF_RUN=56 ABSTRACT_DIR=build/handoff-abstracts THREADS=2``
ran in the release checkout beside the ranker's run and collected 58 files;
``manifest.txt`` names run 56 and commit ``3953ae965584``, tree clean. The
abstracts were written to a folder of their own, so that the top's layouts'
abstracts were not rewritten.

Open
----

The release is not made: ``vertex_ranker`` final (about two hours) and the
top's final revision (about 80 minutes) remain. The second sitting runs, in
the same checkout::

    RELEASE=1 SIGNOFF_RUNS="vertex_ranker-final siwa_pvf-final" make signoff

and then ``scripts/release_table.py`` (commit ``43f0d0a``) on the checkout's
build folder. The ledger lives in that build folder: if it is lost, all six
runs are made again. Commit ``4cc269f`` folds the netlist loops of the CI and
release scripts into one procedure; the release's checkout keeps the scripts
of ``3953ae9``.
