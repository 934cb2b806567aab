Siwa-PVF plan
=============

Siwa-PVF is the primary-vertex selector of a Level-1 track-trigger ASIC. It
takes the tracks of one bunch crossing from four track streams, histograms
their z positions, keeps the best K peaks as vertex candidates, associates
every track to a candidate, and sends the eight highest-ranked vertices of the
event with one association word for every two tracks.

The system has 18 processing nodes, and each carries one ASIC and handles
every 18th bunch crossing. The core clock runs at 1.2825 GHz (779.7 ps), which
is 32 times the 40.079 MHz bunch clock, so a new event arrives once per slot of
576 cycles. An orbit of 3,564 crossings is exactly 198 slots. The design is
built in ASAP7.

This document is the specification of the implementation, with its floorplan
and clocking. What is seen at the ports of the top level and of both
partitions is specified in the interface specification (``doc/interface.rst``),
and this document refers to it for every word layout and protocol rule.
A measured figure names the run that measured it, and the run records are in
``runs/``. Where a figure still rests on an estimate (the static IR drop, the
SRAMs' power, and timing on the typical-only SRAM views), it says so.

RTL freeze
----------

The RTL is frozen at commit ``b7c7a76``, the last commit that changed ``rtl/``.
The first complete layout and sign-off pass of every level (runs 4 to 8) called
for no further change of the RTL: what they found is in the layout and the
tests. From the freeze on, a change of the RTL needs a reason from a report,
a review or a failing test, recorded in ``runs/``, and coverage runs in CI with
the bench and the mutants.

Levels and names
----------------

The design is built as three levels. Four instances of one hardened sector
accumulator and one hardened vertex ranker sit inside the top, which holds
the pin registers, the stream fan-out, the configuration decoder and the
output registers.

===============================  =============================================
Item                             Name
===============================  =============================================
Levels                           ``siwa_pvf`` (top), ``sector_acc``,
                                 ``vertex_ranker``
Instances in the top             ``u_acc0`` to ``u_acc3``, ``u_ranker``
Clock port                       ``clk``
Clocks                           ``core_clk`` (mode ``func``),
                                 ``shift_clk`` (mode ``shift``)
Reset                            ``rst_n``, active low, synchronous
Revisions                        ``base`` and ``final``
Revision define                  ``SIWA_PROMPT_SUM``, set in the final
                                 revision's design files only
Sizing parameter                 K, the number of vertex candidates
===============================  =============================================

The level names are also the names of the sign-off configurations, the design
files and the flow folders. Accumulator ``u_accN`` serves track stream N and
association stream N.

K is set by the define ``SIWA_K`` in ``rtl/siwa_config.vh``. It must be a
multiple of 4 from 8 to 32, and the design is sized and timed at K = 32, which
was kept after the first synthesis (run 1). Every smaller K moves the cell
count further below the statement of work's estimate, because the association
unit, the per-candidate sums, the best-K chain and both sorters scale with K.

The two revisions differ only in the prompt sum, which is described in
`Revisions`_. You build the base revision by default and the final revision
with ``SIWA_PROMPT_SUM`` defined.

Pipeline and latency
--------------------

Every stage starts an event as soon as its input for that event is complete,
so the schedule follows the data and not the slot. Cycles are counted from the
edge at which the event's last word is sampled, that is, the latest of the
four streams' ``last`` words. The table gives each stage as built at K = 32.

=====  ======================  ==============================================  ====================
Stage  Unit                    Work                                            Cycles
=====  ======================  ==============================================  ====================
1      top                     pin registers, configuration words taken out    3 (4 to ``u_acc1``
                               of stream 0, tagging, fan-out                   and ``u_acc2``)
2      accumulator             weight and z bin, histogram read-modify-write   about 10 to drain
3      ranker                  readout of the four histograms, 8 bins (1,024   128, starting about
                               bits) per cycle, clear behind the read          16 after the last
                                                                               word
4      ranker                  four-way bin sum, peak test, best-K insertion   list complete about
                               through two chain cells per cycle               20 after the readout
5      ranker to accumulators  candidate broadcast, four candidates per cycle  8
6      accumulator             track buffer read back two tracks per cycle,    256 + about 12
                               window test, per-candidate sums, ambiguous
                               list
7      accumulators to ranker  per-candidate sums, one candidate per cycle     32 + about 12
                               from each accumulator
8      ranker                  multiplicity weight, first sort, rank write     about 33, ranks 9
                                                                               later
9      ranker                  reassignment, four lists side by side, one      70, whatever the
                               entry of each per cycle                         lists hold
10     ranker                  second sort's key load, second sort             18 + 33
11     ranker to top           eight vertex words, output registers            8 + 4
=====  ======================  ==============================================  ====================

The top's output registers take 1 cycle (2 for ``asc1`` and ``asc2``). The
limit is 832 cycles from an event's last word to its last vertex word.

Throughput
~~~~~~~~~~

The busiest unit is the association unit, whose stage 6 took 268 cycles of a
full event in run 2, followed by the cycles of its start handshake. A stream
itself needs at most 513 cycles per event (the header and 512 tracks), which
leaves 63 cycles of a full slot for configuration words on stream 0. Every
resource that an event holds for longer than one stage (histogram sets,
track-buffer sides, ambiguous lists, and the ranker's parity copies below)
exists twice and alternates by event. The testbench's workload run
(``test=workload``) measured 576 cycles per event in run 2, one event per slot.

The worst case
~~~~~~~~~~~~~~

The longest latency belongs to a pair of events, which the testbench's latency
run (``test=latency``) sends as its second pair. Event E1 is full (512 tracks
on every stream) and its last word ends its slot. Event E2 has no tracks (a
header alone, with ``last``, on every stream) and comes at the next edge, the
first of its slot. The table gives the edges of run 57 (commit 3c9d422), with
E1's last word at edge 2503 and E2's at 2504. Each edge is the one at which a
handshake of the ranker or of accumulator 0 is seen, counted as the bench
counts its outputs.

==========================================  ==============  ==============  ========================================
Stage                                       E1              E2              E2 waits for
==========================================  ==============  ==============  ========================================
readout, start to last group                2519 to 2658    2678 to 2817    E1's readout and best-K list
best-K list complete                        2678            2837
broadcast                                   2679 to 2686    2953 to 2960    E1's association to free the candidate
                                                                            tables
association, start to done                  2690 to 2958    2998 to 3011    E1's per-candidate sums to be read
gather, sum start to first sort start       2961 to 3005    3047 to 3091    E1's ranks to be written
first sort                                  3005 to 3038    3091 to 3124
ranks written                               3047            3133
reassignment, lists asked to last change    3048 to 3123    3134 to 3209
second sort's key load                      3125 to 3136    3211 to 3222
second sort                                 3136 to 3169    3222 to 3255
last vertex word at the pin                 3181            3267
latency                                     678             763
==========================================  ==============  ==============  ========================================

A lone full event takes 678 cycles and the worst pair 763, against 832. What
limits the pair is the ranker's gather sequence: the gather, the first sort
and the rank write serve one event at a time and take 86 cycles an event
(44, 33 and 9). E2's sums are ready at 3014, but its gather starts only when
E1's ranks are written, at 3047. From the start of its gather every event
takes a fixed 220 cycles to its last vertex word at the pin, because
reassignment lasts a fixed 70 cycles and the second sort and the output are
free by then. E2's last vertex word therefore comes 86 cycles after E1's,
whatever E2 holds, as long as E2's sums are ready when E1's ranks are
written, and the latest pair is the one whose E2 ends earliest, one edge
after E1: 678 + 86 - 1 = 763. Before its gather, E2 also waits for E1's
readout, for E1's association to free the candidate tables, and for the
accumulator's single set of per-candidate sums to be read by E1's gather, but
each of those waits ends before E1's ranks are written.

The run's first pair, whose E2 of 64 ambiguous tracks per stream begins two
edges and ends 66 edges after E1's last word, gives 698 the same way: that
E2's sums are ready at 1316 and E1's ranks are written at 1318. A sweep of 72 pairs in run 57 (a full event ending its slot, then
events of 0, 1, a few, 64 ambiguous, 128 or 512 tracks per stream, 1 to 400
edges later) gave no latency above 763 in either revision.

The figure holds only because the ranker keeps two copies, selected by event
parity, of what E2 writes while E1 still needs it:

- The candidate sums, which E2's gather writes at 3047 to 3091 while E1's
  reassignment, second sort and vertex words still use E1's.
- Each candidate's bin and valid bit, which E2's best-K list delivers at 2837
  while E1's vertex words (up to 3181) still carry E1's bins.

The first sort's ranks are kept in two copies too. Because the gather
sequence serves one event at a time, E2's ranks are written no sooner than
86 cycles after E1's (86 in every event of run 57), while E1's reassignment
makes its last change 76 cycles after them (3133 against 3123 above), so in
this pair the second copy of the ranks is not what holds the figure.

Each copy is held until the last vertex word of its event. An event that
finds its parity's copy still held waits at that point.

With one copy of the candidates' bins, E2 would have to wait at the broadcast
until E1's last vertex word, and by the measured stage times its latency would
be about 960 cycles. With one copy of the sums, E2's gather would wait for
E1's last vertex word instead of starting at 3047, which puts its latency at
about 900, over the limit.

Units
-----

Sector accumulator
~~~~~~~~~~~~~~~~~~

Each accumulator serves one track stream. Its units are, in the order that a
track passes them, the weight unit, the histogram, the track buffer and the
association unit with its ambiguous list.

Weight unit
  Turns ``pt`` into a 15-bit saturated pT-squared weight and ``z0`` into a
  10-bit z bin, applies the quality cuts of the event's settings set, and
  marks the prompt flag. A track that fails the cuts gets no weight and is
  marked as failed in its association entry. The formulas are in the
  interface specification, section Processing.

Histogram
  Holds 1,024 bins of a 24-bit weight sum and an 8-bit saturating count, two
  bins per 64-bit word. Two sets alternate by event, and each set is four
  two-port banks of 128 words. Bin b is in word b/2, bank (b/2) mod 4 and
  address b/8, so one address across the four banks holds eight adjacent
  bins. A track updates its word by a read-modify-write at one track per
  cycle. A track whose word and set match either of the two tracks ahead of
  it takes their result by forwarding. The set bit is part of the compare,
  because the last track of one event and the first of the next can share a
  word. The loop through the compare, the select and the 24-bit add must
  close in one cycle, and it is one of the two critical loops of the design.
  The readout sends one address of all four banks per cycle to the ranker
  (256 bits) and writes zero behind itself through the write port, so a set
  is clean when the next event of its parity starts.

Track buffer
  Keeps a 32-bit record of every track (weight, z bin, cut and prompt flags).
  Two sides alternate by event. A side is two single-port banks of 128 words
  of two records, so 512 tracks fit. Writes pair two records into one word,
  and the association unit reads one word, two tracks, per cycle.

Association unit
  Compares both tracks of a word with all K candidate windows, takes the
  nearest candidate inside the window (lower index on equal distance), and
  adds the weight, a count of one and, in the final revision, the prompt
  weight to that candidate's sums. The sums are registers with their own
  adders, so two tracks to one candidate in one cycle, or back to back,
  always see each other. The unit sends one association word per cycle
  during stage 6. It idles between events and sits behind a clock gate.

Ambiguous list
  A track inside two or more windows stays with its nearest candidate and is
  written to the list with its two nearest candidates (ties again to the
  lower index). The list is two 64-entry single-port memories that alternate
  by event. Both tracks of a word can be ambiguous, and a memory takes one
  entry per cycle, so a write queue of 32 entries sits in front of the list
  and the read-back never stalls. An ambiguous track beyond the 64th is not
  listed, and its association entry says so.

The candidate table holds the K bins and valid bits of the event being
associated. It is written by the broadcast and signals ``cand_ready`` when it
can take the next event's.

Vertex ranker
~~~~~~~~~~~~~

Bin summer and peaks
  Adds the four accumulators' bins, eight per cycle, to 26-bit sums and
  10-bit counts. A bin is a peak when its sum is above its left neighbour's,
  not below its right neighbour's, and its count reaches ``MIN_TRACKS``. The
  neighbours of the previous readout cycle are kept in registers, which are
  loaded with zero at the start of every readout, and bins outside 0 to 1023
  count as zero.

Best-K list
  Peaks are inserted into a chain of K cells ordered by sum, the lower bin
  first on a tie, and a peak moves through two cells per cycle. The list index
  is the candidate index. The list is complete about 20 cycles after the
  readout, and its bins and valid bits are then copied to the broadcast
  register set of the event's parity.

Broadcast
  Sends the candidates of the broadcast set to all four accumulators, four
  per cycle, once every ``candI_ready`` is high.

Gatherer
  Adds the four accumulators' per-candidate sums, one candidate per cycle,
  looks the count up in the multiplicity weight table, and forms the ranking
  key (from the weight sum in the base revision and from the prompt sum in the
  final revision). The sums go to the candidate-sum copy of the event's
  parity.

Sorts
  The first sort orders the candidates by key, equal keys by the lower
  candidate index, so the order is total. Its ranks go to the rank copy of
  the event's parity. The second sort recomputes the keys from the
  reassigned sums and orders the candidates again with the same rules. The
  sorter idles between events and sits behind a clock gate.

Reassignment
  Starts the cycle after the event's ranks are written and reads the four
  ambiguous lists side by side, one entry of each per cycle. Every read is
  held for as long as full lists take, so reassignment lasts a fixed 70
  cycles and an event's vertex words do not move with its number of
  ambiguous tracks. For an entry whose other candidate is ranked
  higher in the first sort, it subtracts the weight, the count and, for a
  prompt track, the prompt weight from the first candidate and adds them to
  the other. The sums are registers with their own 26-bit subtract-add, and
  the loop from a sum register through the forwarding select back to itself
  must close in one cycle. This is the second critical loop. The order of the
  entries does not matter, because the ranks come from the first sort and no
  sum saturates. A state machine of its own then loads the second sort's keys,
  four candidates per cycle, in 18 cycles.

Output
  Sends the first eight candidates of the second sort as vertex words, and
  all-zero words after the last candidate of an event with fewer than
  eight.

Top
~~~

Pin registers
  Every top pin is registered close to its pad, except ``clk``, ``scan_en``
  and the scan data pins. The pin registers have no reset, because the
  accept window qualifies every word that they pass on.

Alignment and tags
  Takes configuration and reserved words out of stream 0, ignores track words
  outside events, tags each event with the active settings set at its first
  header on any stream, and writes that set into the header that each
  accumulator receives. The tag table has one entry, because the headers of
  the next event follow every header of the current one. ``bx0`` passes through a
  pipeline as deep as the streams', so a header and ``bx0`` that meet at the
  pins also meet at the tagging logic.

Configuration decoder
  Decodes configuration words into the ``cfg_`` write bus to all five
  partitions. A word with ``end`` is sent as a write and a commit together,
  and an accepted ``bx0`` as an activation. The bus reaches every accumulator
  no later than its ``trk_`` words.

Reset pipeline
  Registers ``rst_n`` at the north edge and sends it to every partition
  through a pipeline as deep as the track path.

Fan-out
  Sends each stream to its accumulator through pipeline registers in the
  south strip. The far pair (``u_acc1`` and ``u_acc2``) is reached over the
  near pair on M7 and gets one more register stage each way.

Output registers
  Register the four association streams and the vertex stream in front of
  their pins. They have no reset and follow the partitions, whose own reset
  already clears the streams. A reset of their own could drop words from the
  middle of an event that a partition still sends.

The top also stitches the scan chains between partitions.

Memories
--------

Every memory is a macro of the kit behind a wrapper in ``rtl/``, and the
project writes each macro's behavioural model in ``macros/``.

=================  ========================  ======================  ============  ===================  ==========
Function           Macro                     Wrapper                 Per           Size (um)            Area (um2)
                                                                     accumulator
=================  ========================  ======================  ============  ===================  ==========
Histogram          ``fakeregfile_128x64``    ``siwa_hist_ram``       8             8.36 x 33.6          280.9
                   (two-port)
Track buffer       ``fakeram7_128x64``       ``siwa_track_ram``      4             16.72 x 21.6         361.2
                   (single-port)
Ambiguous list     ``fakeram7_64x28``        ``siwa_amb_ram``        2             14.63 x 6.0          87.8
                   (single-port)
=================  ========================  ======================  ============  ===================  ==========

That is 14 macros and 3,867.3 um2 per accumulator, and 56 macros in the
design. The ranker and the top have none.
Every pin of these macros is on the left edge in M4.

The macros' Liberty is typical only (0.7 V, 25 C). Their timing is taken with
a derate of 10% at every corner, and every timing figure that rests on a
macro path is an estimate.

Clocks and modes
----------------

There is one clock domain and no asynchronous crossing. Both clocks are
defined on the port ``clk``.

=======  ===============  =========  =====================================================
Mode     Clock            Period     Conditions
=======  ===============  =========  =====================================================
func     ``core_clk``     779.7 ps   ``scan_en`` at 0
shift    ``shift_clk``    5 ns       ``scan_en`` at 1, only the scan shift paths are timed
=======  ===============  =========  =====================================================

Both modes take a setup uncertainty of 25 ps and a hold uncertainty of 8 ps,
with 5% OCV. Setup is timed at SS, 0.63 V, 100 C. Hold is timed at SS and at
FF (0.77 V, 0 C). The memories' clock pins get 50 ps more hold uncertainty in
the flow (58 ps in all).

Clock tree
~~~~~~~~~~

Each partition's tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12``, with a ``BUFx12`` at the root) on clock wires estimated on M5, with
a skew bound of 30 ps. The SRAM clock pins stay on the tree, which balances
them with the registers. Taken off it and hung on the register tree
afterwards, they arrived 100 to 200 ps late.

The insertion delays below were measured after routing the base revision with
the flow of commit 11772e0, which no run record covers yet.

=================  ======  ====================  =========
Level              Corner  Insertion (ps)        Skew (ps)
=================  ======  ====================  =========
``sector_acc``     slow    178 to 221            43
``sector_acc``     fast    103 to 134            30
``vertex_ranker``  slow    239 to 288            49
``vertex_ranker``  fast    140 to 173            33
=================  ======  ====================  =========

The skew in the table holds the difference between the early and late OCV
derates, without pessimism removal, which is why it exceeds the bound at the
slow corner. The ranker's tree is about 60 ps (slow) and 40 ps (fast) deeper
than the accumulator's, and the top's tree must take up that difference at
the partitions' clock pins.

At the top, the flow balances the tree again on the extracted wires of the
routed layout (``flow/siwa_pvf/post_route.tcl``). It puts a buffer ahead of
the top's registers on each leaf of the tree, a step of about 30 ps at SS and
20 ps at FF, while the partitions' registers arrive more than about 10 ps after
the top's mean at both corners, and takes a step out again if it leaves the
larger offset bigger (run 18: -3.9 / +7.8 ps in the base, -14.1 / +6.8 ps in
the final revision, SS / FF). The ports are timed against the mean arrival of
all registers, the partitions' included, so a top port register far from it
misses hold. It also hangs the two north pin registers (``rst_n`` and
``bx0``) on the clock net within 80 um of them that arrives closest to the
mean, since the long wire from the south strip leaves them late. The
specification allows 39 ps between a port register and the mean arrival
(5% of the period); a partial sign-off run on run 18's base layout reads at most
12.8 ps over the 425 port registers at SS.

Scan
~~~~

Every flop is a scan flop on one of eight chains. Each partition has eight
chain segments (``scan_in[7:0]`` and ``scan_out[7:0]``). Top chain i enters at
``scan_in[i]``, passes segment i of ``u_acc0``, ``u_acc1``, ``u_ranker``,
``u_acc2`` and ``u_acc3`` in that order, which follows their placement, then a
share of the top's own flops, and leaves at ``scan_out[i]``. A hop that a
partition drives over more than 200 um (the ranker to ``u_acc2``, and
``u_acc1`` to the ranker) gets a buffer next to the driving pin, because the
bare wire breaks the slew limit of the receiving pin.

``scan_en`` is a buffered tree from its pin to every scan flop and clock gate,
and it is never registered. A registered enable would be loaded with a chain
bit on the second shift edge and end the shift. Every clock gate sits behind
the wrapper ``siwa_clock_gate``, whose test enable is ``scan_en``, so every
gated clock runs during shift. Resets are synchronous, so scan needs no reset
bypass.

Floorplan
---------

The die
~~~~~~~

::

              north: scan_in[7:0] rst_n bx0 clk scan_en scan_out[7:0]
   +------------------------------------------------------------------+
   |                  [ north rows, middle third ]                    |
   | +--------------------+   +------------+   +--------------------+ |
   | | u_acc1 (R0)        |   |            |   |        u_acc2 (MY) | |
   | | track  lists  hist |   |            |   | hist  lists  track | |
   | | buffers     links->|   |  u_ranker  |   |<-links     buffers | |
   | +--------------------+   |   spans    |   +--------------------+ |
   | +--------------------+   | both rows  |   +--------------------+ |
   | | u_acc0 (R0)        |   |            |   |        u_acc3 (MY) | |
   | | track  lists  hist |   |            |   | hist  lists  track | |
   | | buffers     links->|   |            |   |<-links     buffers | |
   | +--------------------+   +------------+   +--------------------+ |
   |  south strip: pin registers, fan-out, configuration decoder,     |
   |  reset pipeline, scan stitching, output registers                |
   +------------------------------------------------------------------+
     south: trk valids, lasts, data interleaved | asc0..asc3 | vtx

The ranker sits in the middle and spans both rows, and every accumulator abuts
it across one channel, because 256 bits of histogram per cycle and the
candidate, sum and list buses pass there. The east accumulators are mirrored
(MY) instances of the one ``sector_acc`` block, so one abstract serves all
four. The top keeps a strip along the south edge for the wide interfaces and
rows along the north edge for the north pins' registers and the clock root.
Every level has a core margin of 1.08 um.

=====================================  ==================================
Item                                   Size (um)
=====================================  ==================================
Die                                    453.978 x 285.39 (1.591:1)
Core                                   451.818 x 283.23
``sector_acc`` die, four               153.576 x 122.31
``vertex_ranker`` die                  131.706 x 256.23
Channel west of the ranker             6.456
Channel east of the ranker             6.438
Channel between the rows               11.61
South strip                            18.36 of rows
North rows                             8.64, from x = 157.0 to 297.0
=====================================  ==================================

The core is 2 x 153.576 + 131.706 + 2 x 6.48 = 451.818 um wide and
18.36 + 256.23 + 8.64 = 283.23 um high. The ranker's die is as high as both
rows and the channel between them (2 x 122.31 + 11.61 = 256.23 um). The
channel is chosen so that the top row's link pins sit an exact number of M4
tracks above the bottom row's, on the same tracks as the ranker's pins. The
partitions are placed on the routing tracks, and the east pair one M5 track
west of flush, which leaves the side channels at 6.456 um (west) and 6.438 um
(east). The bottom of the partitions is on a multiple of 2.16 um, where rows
and M4 tracks meet.

The rows beside the partitions are removed, from the top of the strip to the
bottom of the north rows, so that no top cell can land in a channel. The
stock tap step places no taps in a channel this narrow, and with no rows there
the top needs no taps of its own. The north rows are cut to the middle third,
10 um either side of the north pins, because the placer pulled ``u_acc2``'s
association output registers into them and ``asc2_data[30]`` failed setup
by 37.5 ps (run 3). The 1,664 nets that join two partitions across a channel
are kept from repair, because a repair buffer could only go in the strip, far
from both ends (run 3).

Partition outlines
~~~~~~~~~~~~~~~~~~

The same outlines must hold both revisions, so they are sized from the final
revision. Utilization is standard-cell area (taps included, fill and decap
left out) plus macro area, over core area, and the targets apply to the
routed final revision. The heights are fixed by the link pins and the channel
between the accumulator rows, so the widths take what the targets give, in
whole sites of 0.054 um.

The first outlines grew the final revision's synthesized cell area by 25% for
scan, the clock tree, hold buffers and repair (run 1). Routed, that put the
accumulator at 63.2% (run 18) and the ranker at 59.5% (run 4). The outlines
are now sized from that routed content:

===================  ==============  ===========  ================  ===========
Level                Routed content  Target       Core (um)         Routed,
                     (um2)                                          final
===================  ==============  ===========  ================  ===========
``sector_acc``       11,280          62%          151.416 x 120.15  62.04%
``vertex_ranker``    19,747          60%          129.546 x 254.07  59.99%
===================  ==============  ===========  ================  ===========

The accumulator needs 11,280 / 0.62 = 18,194 um2, or 151.43 um at a height of
120.15 um, and takes 2,804 sites (151.416 um). The ranker needs
19,747 / 0.60 = 32,912 um2, or 129.54 um at 254.07 um, and takes 2,399 sites
(129.546 um). The dies are 18,784 um2 and 33,747 um2, under the goals of
18,790 um2 and 33,760 um2 in the limits, and the top's is 129,561 um2 against
132,940 um2. The routed figures are from run 23; on the layouts of run 45 the
accumulator is at 62.03% and the ranker at 59.99%. ``make check_routed``
measures the partitions' final layouts from their DEF in the same way and
fails outside 0.5 points of the target, and CI runs it. The placed figure of
each level is held to the target as a ceiling by ``make check``.

The base revision lands lower on the same outlines: 5.2 points for the
accumulator and 11.7 for the ranker (run 23). The ranker's drop is the larger
because the final revision adds 27% to its cells (`Final drop`_), and the
accumulator's is smaller because its macros do not change between revisions.

The cell count against the statement of work's estimate is given in `Final
drop`_.

Macro placement
~~~~~~~~~~~~~~~

The eight histogram banks stand side by side in the accumulator's north-east
corner, against the ranker-facing (east) edge and nearest the readout path.
They are not rotated and have their pins to the west, and each bank has a
channel of 3.784 um in front of its pins. The channel is narrower than the two
2 um halos around it, so it has no rows. The banks stand 12.144 um apart, a
whole number of M5 tracks, with every bank's west edge 10 nm east of a track,
so that every pin meets the routing grid at the same offset. Each pin has only
one usable via track, so the M6 supply straps are cut over a strip from 1.0 um
west to 0.3 um east of each bank's pin edge, and the cut straps stay joined
through the M5 straps. At another offset, two banks left 526 router
violations against their own supply straps (run 4). The four track-buffer banks run down
the west edge, mirrored (MY) so that their pins face east into the logic. The
two ambiguous-list memories are stacked on the north edge beside the track
buffers, also mirrored. All their pins are on one edge in M4, so a macro is
placed R0 or MY and never turned by 90 degrees. In the mirrored east
instances the whole arrangement is mirrored with the block.

Pins
~~~~

The long south edge carries every wide interface, in the order that the
neighbours use, from west to east. The top's edge pins are on M5.

==========  ====================================================================  ======
Edge        Ports, in order                                                       Pins
==========  ====================================================================  ======
South       ``trk0_*`` to ``trk3_*`` bit-interleaved: the four ``valid``, the     392
            four ``last``, then ``data[0]`` of streams 0 to 3, then ``data[1]``,
            up to ``data[95]``
South       ``asc0_*`` to ``asc3_*``, one stream after another (``valid``,        152
            ``last``, ``data[0]`` to ``data[35]``)
South       ``vtx_valid``, ``vtx_last``, ``vtx_data[0]`` to ``vtx_data[63]``      66
North       ``scan_in[7:0]``, ``rst_n``, ``bx0``, ``clk``, ``scan_en``,           20
            ``scan_out[7:0]``, around the middle of the edge
==========  ====================================================================  ======

The 610 south pins on 443 um leave an average of 0.73 um per pin, about 15
tracks of M5.

The partitions' pins are placed by edge, the link pins on M4 and the south
pins on M5.

=================  ==================  ==============================================================  =====
Partition          Edge                Ports                                                           Pins
=================  ==================  ==============================================================  =====
``sector_acc``     south               ``trk_``, ``cfg_``, then ``scan_in``, ``rst_n``, ``clk``,       124
                                       ``scan_en`` and ``scan_out`` in the middle, then ``asc_``
``sector_acc``     east (faces the     ``amb_``, ``sum_``, ``cand_``, ``hist_`` from the bottom,       408
                   ranker in R0)       below the histogram banks
``vertex_ranker``  west                ports of accumulators 0 (bottom row) and 1 (top row)            816
``vertex_ranker``  east                ports of accumulators 3 (bottom row) and 2 (top row)            816
``vertex_ranker``  south               ``cfg_``, then ``scan_in``, ``rst_n``, ``clk``,                 112
                                       ``scan_en`` and ``scan_out`` in the middle, then ``vtx_``
=================  ==================  ==============================================================  =====

The clock, reset and scan pins are in the middle of the south edge, because
that edge faces the top's strip with the reset pipeline and the scan
stitching, and it is the only edge of the accumulator without macros. An
accumulator's link pins take the band from 2.0 to 84.63 um above its bottom
edge, an average of 0.20 um (about four M4 tracks) per pin. Each ranker pin
faces the matching accumulator pin across the channel, at the same height. A
mirrored instance keeps its pins' heights, so the same ranker pin positions
serve both sides.

Layers
~~~~~~

The partitions route signals on M2 to M6. The top routes signals on M2 to M7,
shares M7 with its power straps, and carries power alone on M8 and M9, which
it also routes over the partitions.

Port budgets
------------

Every port budget is measured from the mean arrival of the clock at the
level's own registers, and every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output loaded with 3 fF.

The top's functional budgets leave the rest of the period, after 25 ps of
uncertainty, inside the top. In shift mode every top pin has 2,500 ps, half
the shift period, and the minimum budget of every top pin is 0 in both modes.

==================================  ==========  =====================================================
Ports                               Budget      Left inside the top
==================================  ==========  =====================================================
``trkS_*`` inputs                   300 ps      454.7 ps from the pin to the pin register's setup
``rst_n``, ``bx0``, ``scan_in``     300 ps      454.7 ps from the pin to the pin register's setup
``ascS_*`` outputs                  340 ps      414.7 ps from the output register's clock to the pin
``vtx_*`` outputs                   410 ps      344.7 ps from the output register's clock to the pin
``scan_out`` outputs                100 ps      654.7 ps from the last flop of the chain to the pin
==================================  ==========  =====================================================

``rst_n`` and ``bx0`` come from the same board logic as the track streams, so
they take the tracks' budget. The scan data pins carry no functional data and
nothing samples them in functional mode. The last flop of each chain is in the
south strip, and ``scan_out`` keeps only 100 ps outside so that the unbuffered
run across the partitions to the north edge fits.

Every partition port but ``clk``, ``scan_en`` and the scan data pins is
registered directly behind or in front of its pin, so a path between two
partitions, or between a partition and the top's strip, runs from one port
register to another. The period of such a crossing is split 30% to the driver
side (234 ps, from the port register's clock to the pin, including the
uncertainty), 20% to the top's wire (156 ps) and 50% to the receiver side
(390 ps, from the pin to the port register's setup). A partition's constraints
therefore give every input 390 ps and every output 546 ps outside the
partition.

=====  =============  ==============  =================
Mode   Input budget   Output budget   Minimum, both
=====  =============  ==============  =================
func   390 ps         546 ps          −40 ps
shift  2,500 ps       3,500 ps        −40 ps
=====  =============  ==============  =================

Every partition port faces another level, whose clock tree may arrive up to
40 ps apart from the partition's own. The minimum budget of −40 ps on every
input and output makes each side keep 40 ps of hold margin of its own, so a
crossing holds even when the two trees differ by that much. The flat timing
of the assembled design (``make flat_timing``) checks these paths across the
hierarchy with every level's netlist and parasitics. After routing, the worst
path across a boundary has +170.9 ps of setup and +44.0 ps of hold (run 4).

Timing exception
~~~~~~~~~~~~~~~~

The top's functional constraints hold one exception: a false path to the
partitions' ``scan_in`` pins. It is true because in functional mode no
register or output of a partition depends on its ``scan_in`` pins (the
partitions' RTL never reads ``scan_in``, and the equivalence check, run with
``scan_en`` at 0, proves every level's netlist equal to its RTL): ``scan_in``
feeds the SI input of the first scan flop of each chain, and with ``scan_en``
held at 0 each scan flop takes D and never SI. The partitions' timing views
carry the scan arcs unconditionally, because a view has no case analysis, so
without the exception the top would time hops that cannot capture anything.
Shift mode times the same hops without it.

Power
-----

=================  ===============  =================================  ===================  ========
Level              Rails            Straps                             Supply pins or feed  IR share
=================  ===============  =================================  ===================  ========
``sector_acc``     M1, M2           M5 at 1.8 um, M6 at 2.7 um, with   M6                   0.5%
                                    M5 crossing every macro; wide M5
                                    pairs every 0.9 um over each
                                    ambiguous list
``vertex_ranker``  M1, M2           M5, M6 at a 5.4 um pitch           M6                   0.5%
``siwa_pvf``       M1, M2 in its    M7 0.544 um wide at 10.8 um,       M9, fed by the       2.5%
                   own rows, with   M8 1.5 um at 5 um, M9 1.6 um       bumps
                   via stacks to    at 8 um, over the whole die
                   M7
=================  ===============  =================================  ===================  ========

The macros' supply pins are on M4, and the accumulator's M5 straps cross
every macro to reach them. Neither M5 nor M6 straps enter the strip from 1 um
west of a histogram bank to 0.3 um inside it, where the bank's pins are
reached from the one M5 track beside its edge, and an M5 blockage over the
bank's first 0.03 to 0.3 um keeps signal wires off the tracks inside it: a
strap via there ended 38 nm from the pins' wire ends, against the 40 nm of
M4.S.2 (run 18). A macro grid at the top joins the partitions' M6
supply pins to the M7 straps that cross them.

The bumps are modelled as a checkerboard of VDD and VSS on a 20 um step, so
each rail's bumps lie 40 um apart along each axis. Each bump feeds the M9
straps of its rail under its 16 um pad, which gives 274 feed points for VDD
and 272 for VSS.

The statement of work allows a static drop of 3% per rail. The drops of the
levels add, so the limit is shared as 2.5% at the top and 0.5% inside each
partition. The top takes the larger share because it carries the whole die's
current to the bumps, while a partition only spreads its own current from its
M6 pins to nearby rails.

The sign-off drop check loads a macro at the middle of each of its supply pin
shapes, and that sets the grids above. Every SRAM macro is taken at its
Liberty power plus the 3 mW of the specification, 6.6 mW for a track buffer or
an ambiguous list and 10.0 mW for a histogram bank. An ambiguous list is only
6 um tall, so its 6.6 mW enters at the middles of nine thin M4 pins a rail,
and it needs M5 straps on its middle and close on either side. At the top,
each partition's current enters at the middles of its M6 pins, that is along
the partition's centre line, and the dense M8 straps carry it sideways to the
M9 straps under the bumps. Run 11 (``runs/011-ir-drop-grids.rst``) gives the
estimates and the sign-off runs give the final figures.

Vt mix
------

LVT is the base Vt and is not restricted. SLVT is allowed on at most 35% of
the cells of each level, counted separately for ``sector_acc``,
``vertex_ranker`` and the top's own cells. Synthesis starts from LVT and
uses SLVT only where timing needs it.

Revisions
---------

The final revision adds the prompt sum. Tracks flagged displaced or
high-chi-squared still count in every sum, but are left out of a second
per-candidate sum, the prompt sum. In the final revision:

- Each accumulator keeps the prompt sum beside the weight sum and the count,
  and sends it in ``PP`` of ``sum_data``.
- The ranker gathers and reassigns it, and uses it for the ranking key.
- The vertex word carries its bits 25 to 10 in the 16 bits that the base
  revision sends as zero.

The final revision adds 17% to the accumulator's synthesized cells and 26% to
the ranker's (run 1), against the statement of work's 8%. The prompt sum
travels with every candidate sum in the ranker, through the gather, both
parity copies, the four reassignment lanes and the key units. The top does
not change.

The partition outlines, pin placement, macro placement and power grid are the
same in both revisions, with the same targets. To keep the pins fixed, every
partition port has its final width in both revisions (design review, row 15).
``sum_data`` is 58 bits in both, although the base revision needs only 34, and
the base revision sends zero in ``PP``. The top's ports and the vertex word
keep their widths too, with bits 63 to 48 at zero in the base revision. You
check the result by comparing the pin and macro placements of the two placed
databases with ``scripts/compare_revisions.py``, which ``make ci`` runs at every
level.

Final drop
----------

Run 45 laid out both revisions of every level on the partition outlines sized
at commit ``e3b5e2b`` (``flow/outlines.mk``), with the flow of commit ``84f19fd``. The table below is generated from
the flow's reports of that run by ``scripts/growth_table.py``. Synthesized
cells are the standard cells of the synthesized netlist, without the SRAM
macros and, at the top, without the five partitions. Placed cells are the
standard cells after placement (scan flops swapped in, repair done) and the
taps. Routed cells are those of the final database, with the clock tree and
hold buffers, taps included and fill and decap left out, and the routed area
is their area. Utilization is as in `Partition outlines`_, except that the
top's figure takes the partitions as macros over its whole core.

.. include:: growth_table.rst
   :end-before: .. size per level

The statement of work allows the final revision 8% of growth. The final
revision adds 17.0% to the accumulator's synthesized cells and 26.8% to the
ranker's, so both partitions exceed that figure. Both revisions still fit,
because the outlines hold the final revision's content (`Partition
outlines`_). After routing the accumulator grows by 13.7%, less than its
logic, because its taps and clock tree do not grow, and the ranker by 25.4%. The top's own logic does not change. Its routed count moves
with the hold buffers of the routing stages (2,270 in the base and 2,391 in
the final revision, with the hold margin of 17 ps), not with the prompt sum.

Growth of the ranker by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow synthesizes the ranker flat, so its report has no figures per
module. The units were therefore counted in a separate synthesis of the ranker
in both revisions, outside the build folder, with the project's synthesis
script and settings and every module kept apart in the report while the logic
is still optimized across module borders. Its totals are the flow's exactly
(86,362 and 109,535 cells).

==============================================  ==========  ===========  ======  ======
Unit                                            Base cells  Final cells   Added  Growth
==============================================  ==========  ===========  ======  ======
``rnk_reassign``, without its key units             28,027       49,984  21,957  +78.3%
``rnk_output``                                       1,639        2,116     477  +29.1%
``rnk_gather``, without its key unit                 1,927        2,279     352  +18.3%
``rnk_sorter``, first sort                           6,575        6,767     192   +2.9%
``rnk_peak_list``                                   20,961       21,115     154   +0.7%
``rnk_bin_summer``                                   6,063        6,108      45   +0.7%
``rnk_key_unit``, five instances                     7,167        7,197      30   +0.4%
``rnk_sorter``, second sort                          6,638        6,662      24   +0.4%
``rnk_broadcast``                                    2,429        2,430       1    0.0%
``rnk_settings``                                     1,550        1,549      -1   -0.1%
``vertex_ranker`` itself, with its clock gates       3,386        3,328     -58   -1.7%
Whole ranker                                        86,362      109,535  23,173  +26.8%
==============================================  ==========  ===========  ======  ======

The reassignment unit takes 95% of the ranker's growth and grows by 78%. It
holds the sums of all 32 candidates in registers, in two copies by event
parity, and every copy has its own 26-bit subtract-add so that changes to one
candidate in back-to-back cycles all count (the second critical loop). The
prompt sum is a third such sum beside the 26-bit weight sum and the 12-bit
count. For every candidate it adds two 26-bit registers with their adders and
load selects, and in front of them a 34-bit stage of lane-pair changes and an
18-bit net change. With the 136 registers of the four lanes' prompt operands,
that is 3,464 registers, and the synthesized unit gains 3,472 (from 5,186 to
8,658). The prompt sum replaces nothing there, because the vertex word still
carries the weight sum, so each copy of a candidate's sums grows from 38 to 64
bits.
The output unit gains the selection of the prompt field of the vertex word
from 32 candidates and the gatherer the two 25-bit prompt adds and their sum.
The small changes in units that the define does not touch come from the
optimization across module borders.

Pins and macros
~~~~~~~~~~~~~~~

``scripts/compare_revisions.py`` compared the placed databases of the two
revisions at every level of run 45 and printed:

::

   $ python3 scripts/compare_revisions.py build/sector_acc-base/placed.def build/sector_acc-final/placed.def
   compare_revisions: 534 pins and 14 macros in the base revision
   compare_revisions: PASS, pins and macros identical
   $ python3 scripts/compare_revisions.py build/vertex_ranker-base/placed.def build/vertex_ranker-final/placed.def
   compare_revisions: 1746 pins and 0 macros in the base revision
   compare_revisions: PASS, pins and macros identical
   $ python3 scripts/compare_revisions.py build/siwa_pvf-base/placed.def build/siwa_pvf-final/placed.def
   compare_revisions: 632 pins and 5 macros in the base revision
   compare_revisions: PASS, pins and macros identical

The pins and macros of both revisions are identical at every level. At the
top, the five macros are the partitions.

Size of the design
~~~~~~~~~~~~~~~~~~

The statement of work estimates about 315,000 placed cells, made up of
55,000 for each accumulator, 70,000 for the ranker and 25,000 for the top.
K is 32, the largest value that the architects accept, so the table gives the
planned size of the design. It counts the placed cells of run 45 (standard
cells and taps, without the 56 SRAM macros).

.. include:: growth_table.rst
   :start-after: .. size per level

The final revision places 300,010 cells and the base revision 251,856. In
the final revision the accumulator comes to about three quarters of its
estimate, because its
histogram and track buffers are in SRAMs. The ranker places 124,856 cells in
the final revision, about 1.8 times its estimate, and most of the difference
is in the per-candidate sums of the reassignment. The top comes to about a
fifth of its estimate, because it holds only the pin registers, the fan-out,
the configuration decoder and the output registers. The design is neither
padded nor cut to meet the estimate: no logic is added to reach a size, and K
is not lowered.

Reset and configuration
-----------------------

The rules that a testbench checks are in the interface specification,
sections Reset and Configuration. In outline:

- ``rst_n`` is registered at the north edge and reaches every partition
  through a pipeline as deep as the track path.
- After every reset the histograms write zero to all 128 addresses of all
  eight banks, which takes 128 cycles. The banks power up, and come out of
  scan shift, with random contents, and a reset can stop a readout halfway.
- No word, configuration word or ``bx0`` is accepted before edge R + 140,
  where R is the first edge at which ``rst_n`` is sampled 1 again.
- The first event tag F seen after that point is discarded on every stream,
  because some of its words may have arrived during reset. Processing starts
  at F + 1 on every stream.
- Reset returns every configuration register, pending, staged and active, to
  its default.

Configuration packets are written to a pending set word by word and copied to
the staged set by their ``end`` word, so the staged set only holds whole
packets. An accepted ``bx0`` makes the staged set active. Each partition keeps
two active sets and picks one by the set number in the event's header,
because an event's late stages run in the next slot, after the settings may
have changed. A header accepted at the same edge as ``bx0`` or later takes the
new set. A packet whose ``end`` word is accepted at the same edge as ``bx0``
becomes active at the next ``bx0``.
