Run 2: the worst-case latency pair, 868 cycles to 698
=====================================================

The first complete RTL (commit 597df5d) passed ten of the bench's twelve runs.
The runs ``latency`` and ``workload`` failed on latency alone::

    siwa_tb: latency event 1 of 3 out at edge 1544, latency 770
    siwa_tb: latency event 2 of 3 out at edge 1708, latency 868
    siwa_tb: ERROR edge 1708: event 1 latency 868 exceeds 832
    FIGURE cycles_per_event 588

The second event of the pair (64 ambiguous tracks per stream, early in the slot
after a full event) waits for the first one's reassignment. Its latency is the
first event's time to the end of reassignment, plus its own reassignment, second
sort and output. A trace of the ranker's handshakes showed where the cycles went:
the best-K chain moved a peak one cell per cycle (36 cycles against the plan's
6), reassignment read the lists of accumulators 0 and 1 and then 2 and 3 (142
cycles), and 22 cycles of drain and key loading followed it before the second
sort.

The fix (commit 8424b79) moves a peak through two chain cells per cycle, reads
the four lists side by side at four entries per cycle, starts an event's
reassignment the cycle after its ranks are written, and loads the second sort's
keys from a state machine of their own. Reassignment lasts a fixed 70 cycles, so
an event's output time does not move with its number of ambiguous tracks.

==============================  ==========  =========
Figure                          Before      After
==============================  ==========  =========
Lone full event                 770         678
Second event of the pair        868         698
Workload, cycles per event      588         576
vertex_ranker base cells        77,062      84,562
==============================  ==========  =========

The workload's figure is the mean spacing of the events' last vertex words, so
it also moves with the difference between the first and last events' latency.
Before the fix that difference was 104 cycles (666 and 770); with a fixed
reassignment every full event takes 698 cycles. What now limits the pair is the
accumulator's single set of per-candidate sums: the second event's association
waits about 40 cycles for the first event's sums to be read. Cell counts are
from trial synthesis at 719.7 ps.
