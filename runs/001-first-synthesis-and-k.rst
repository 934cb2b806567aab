Run 1: first synthesis at K = 32, and the choice of K
=====================================================

The first synthesis of every level ran at K = 32 (commit 18d19d7 for the
partitions, 2b7c043 for the top), at the slow corner with LVT and SLVT cells,
every register kept. The counts below are synthesized cells, then placed cells
with the taps in brackets, from run 3.

==============  ========  =========  ===================  ===================
Level           Copies    Revision   Synthesized cells    Placed cells (taps)
==============  ========  =========  ===================  ===================
sector_acc      4         base       31,643               35,159 (1,718)
sector_acc      4         final      37,017               40,619 (1,718)
vertex_ranker   1         base       86,317               93,394 (4,239)
vertex_ranker   1         final      108,892              120,204 (4,239)
siwa_pvf        1         base       2,631                4,260 (824)
siwa_pvf        1         final      2,631                4,368 (824)
==============  ========  =========  ===================  ===================

The base revision places 4 x 35,159 + 93,394 + 4,260 = 238,290 cells, or
250,225 with taps. Placement adds 11% to the accumulator and 8% to the ranker.
The statement of work estimates about 315,000 placed cells (55,000 per
accumulator, 70,000 for the ranker, 25,000 at the top).

K = 32 was kept. It is the largest value the architects accept, and every
smaller K moves the count further from 315,000: the association unit, the
per-candidate sums, the best-K chain, the sums and ranks of the ranker and both
sorters all scale with K. The accumulator came out at about 60% of its estimate,
because its histogram and track buffer are in SRAMs and its association logic
at K = 32 is smaller than estimated, and the top at about a fifth, because it
holds only registers and the configuration decoder. The final ranker, at
108,892 synthesized cells, is close to the roughly 110,000 that one sign-off run
fits on this machine, which is a further reason not to grow the design.

The final revision adds 17% to the accumulator and 26% to the ranker, against
the statement's "about 8%". The prompt sum travels with every candidate sum in
the ranker: in the gather, both parity copies, the four reassignment lanes and
the key units. The base ranker therefore lands 11.5 points of utilization below
the final one, not about five; the accumulator lands 5.3 points lower.

Not checked in this run: hold (no clock tree), routing, and the size of the
final ranker in a whole sign-off run.
