Run 29: the top's clock offset into the partitions
==================================================

Two figures of the top's clock offset into the partitions differed by up to
25 ps: the clock balance in flow/siwa_pvf/post_route.tcl printed one figure
per corner, and the finish report (``6_final.boundary.rpt``) printed one line
per partition and the largest. Both take each partition's clock pin arrival
plus the insertion delay of its timing view, less the mean arrival at the
top's own registers. The balance printed the mean over the five partitions,
the report the largest, so the difference was the spread between partitions
and neither figure was wrong in its arithmetic.

To settle which is right, flat timing (``scripts/flat_timing.tcl``) now
reports the mean clock arrival of every partition copy's own registers
(every register, or a sample of 400 evenly spread) against the top's
own, midway between the early and late derates, in
``flat_timing/clock_offset.rpt``. On the layouts of run 23:

.. csv-table:: Offset of each partition's registers from the top's mean, in ps
   :header: "Partition", "Base, slow", "Base, fast", "Final, slow", "Final, fast"

   "u_acc0", "-5.9 (-7.7)", "+1.9 (-2.5)", "+6.9 (+6.4)", "+14.5 (+8.4)"
   "u_acc1", "-4.9 (-5.5)", "+9.7 (+7.7)", "-17.7 (-17.6)", "+10.0 (+5.6)"
   "u_acc2", "-13.0 (-13.6)", "+1.3 (-0.8)", "-19.0 (-18.9)", "+8.8 (+4.4)"
   "u_acc3", "+8.9 (+7.2)", "+7.6 (+3.2)", "+0.6 (+0.1)", "+9.0 (+2.8)"
   "u_ranker", "+13.8 (+11.9)", "+10.5 (+7.9)", "-10.2 (-12.1)", "+3.4 (+0.1)"

Each cell gives the finish report's figure and, in brackets, flat timing's.
The per-partition figure reads at most 2 ps later than flat timing at the slow
corner and at most 6.2 ps later at the fast one, where the view's insertion is
read at the slow corner's pin slew. It is the measure to quote for the
boundary, and the hand-off quotes it. The mean that the balance aims at is not
an offset of any partition. It hid a spread of up to 55 ps on the first
layouts of run 23.

Commit 73a97e8 folds the two into one procedure, ``partition_offsets``, in
flow/siwa_pvf/reports.tcl. The balance now prints its figure as the mean, and
the finish report's summary line names the largest offset of a partition.
Because the balance's figure is the same mean as before, the balance makes the
same edits and the layouts did not change.
