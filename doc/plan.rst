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
Where a figure here rests on an estimate (cell counts before synthesis,
outlines before placement, latency before the testbench measures it, timing
on the typical-only SRAM views), it says so, and the run that measures it
replaces it.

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
multiple of 4 from 8 to 32, and the design is planned, sized and timed at
K = 32. At K = 8 the design is about a third smaller, which you can use if
trial synthesis ever exceeds what sign-off can take in one level.

The two revisions differ only in the prompt sum, which is described in
`Revisions`_. You build the base revision by default and the final revision
with ``SIWA_PROMPT_SUM`` defined.

Pipeline and latency
--------------------

Every stage starts an event as soon as its input for that event is complete,
so the schedule follows the data and not the slot. Cycles are counted from the
edge at which the event's last word is sampled, that is, the latest of the
four streams' ``last`` words. The figures are the plan's estimates at K = 32.
The testbench's latency run (``test=latency``) measures the real figure.

=====  ======================  ==============================================  ===========
Stage  Unit                    Work                                            Cycles
=====  ======================  ==============================================  ===========
1      top                     pin registers, configuration words taken out    3
                               of stream 0, tagging, fan-out
2      accumulator             weight and z bin, histogram read-modify-write   8 to drain
3      ranker                  readout of the four histograms, 8 bins (1,024   128 + 10
                               bits) per cycle, clear behind the read
4      ranker                  four-way bin sum, peak test, best-K insertion   6
5      ranker to accumulators  candidate broadcast, four candidates per cycle  8 + 4
6      accumulator             track buffer read back two tracks per cycle,    256 + 8
                               window test, per-candidate sums, ambiguous
                               list
7      accumulators to ranker  per-candidate sums, one candidate per cycle     32 + 4
                               from each accumulator
8      ranker                  multiplicity weight, first sort                 40
9      ranker                  reassignment, two ambiguous entries per cycle   128 + 4
10     ranker                  second sort                                     40
11     ranker to top           eight vertex words, output registers            8 + 3
\      \                       total for a lone event                          690
=====  ======================  ==============================================  ===========

The limit is 832 cycles from an event's last word to its last vertex word.

Throughput
~~~~~~~~~~

No unit is busy for more than 266 cycles of any event. The busiest is the
association unit, whose 264 cycles of stage 6 are followed by the cycles of
its start handshake. A stream itself needs at most 513 cycles per event (the
header and 512 tracks), which leaves 63 cycles of a full slot for
configuration words on stream 0. Every resource that an event holds for
longer than one stage (histogram sets, track-buffer sides, ambiguous lists,
and the ranker's parity copies below) exists twice and alternates by event.
One event per 576 cycles is therefore sustained. The testbench's workload run
(``test=workload``) measures the cycles per event, which the limits hold to
576.

The worst case
~~~~~~~~~~~~~~

The longest latency belongs to a pair of events. Event A is full (512 tracks
on every stream) and its last word ends its slot. Event B has 64 tracks per
stream, every one ambiguous, and its last word comes early in the next slot,
about 65 cycles after A's. B is short, so its own stages are quick, but it
waits behind A at stages 3, 5, 6 and 9. The table counts cycles from A's last
word, and a stage that waits for A starts one cycle after A frees it.

=====  ==================  ==================  ===================================
Stage  Event A             Event B             B waits for
=====  ==================  ==================  ===================================
1      0 to 3              65 to 68
2      3 to 11             68 to 76
3      11 to 149           150 to 288          A's readout
4      149 to 155          288 to 294
5      155 to 167          432 to 444          the accumulators' candidate table
6      167 to 431          468 to 508          A's per-candidate sums to leave
7      431 to 467          508 to 544
8      467 to 507          544 to 584
9      507 to 639          640 to 772          A's reassignment
10     639 to 679          772 to 812
11     679 to 690          812 to 823
=====  ==================  ==================  ===================================

B's last vertex word leaves at 823, a latency of 823 − 65 = 758 cycles
against 832. The table shows an accumulator with one candidate table and one
set of per-candidate sums, so that B waits at stages 5 and 6. Those waits end
well before 640 and are hidden behind the wait at stage 9, so a second copy
in the accumulator would not shorten B's latency.

The figure holds only because the ranker keeps two copies, selected by event
parity, of everything that B writes while A still needs it:

- The candidate sums, which B's gather writes at 544 to 584 while A's
  reassignment, second sort and vertex words still use A's.
- The first sort's ranks, which B's first sort writes while A's reassignment
  reads A's.
- Each candidate's bin and valid bit, which B's best-K list delivers at about
  293 while A's vertex words (679 to 690) still carry A's bins.

Each copy is held until the last vertex word of its event. An event that
finds its parity's copy still held waits at that point.

With one copy of the candidates' bins, B would have to wait at the broadcast
until A's last vertex word. B's last vertex word would then leave at about
1,001, a latency of 936 cycles. With one copy of the sums and ranks, B's
gather would wait for A's last vertex word and its latency would also exceed
832.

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
  Peaks are inserted into a list of K entries ordered by sum, the lower bin
  first on a tie. The list index is the candidate index. When the readout
  ends, the list's bins and valid bits are copied to the broadcast register
  set of the event's parity.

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
  Reads the four ambiguous lists, two entries per cycle (accumulators 0 and
  1 side by side, then 2 and 3). For an entry whose other candidate is ranked
  higher in the first sort, it subtracts the weight, the count and, for a
  prompt track, the prompt weight from the first candidate and adds them to
  the other. The sums are registers with their own 26-bit subtract-add, and
  the loop from a sum register through the forwarding select back to itself
  must close in one cycle. This is the second critical loop. The order of the
  entries does not matter, because the ranks come from the first sort and no
  sum saturates.

Output
  Sends the first eight candidates of the second sort as vertex words, and
  all-zero words after the last candidate of an event with fewer than
  eight.

Top
~~~

Pin registers
  Every top pin is registered close to its pad, except ``clk``, ``scan_en``
  and the scan data pins.

Alignment and tags
  Takes configuration and reserved words out of stream 0, ignores track words
  outside events, tags each event with the active
  settings set at its first header on any stream, and writes that set into
  the header that each accumulator receives. ``bx0`` passes through a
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
  near pair on M7.

Output registers
  Register the four association streams and the vertex stream in front of
  their pins.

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

That is 14 macros and 3,867.3 um2 (3,868 um2 in the sizing below) per
accumulator, and 56 macros in the design. The ranker and the top have none.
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
FF (0.77 V, 0 C).

Scan
~~~~

Every flop is a scan flop on one of eight chains. Each partition has eight chain segments (``scan_in[7:0]`` and
``scan_out[7:0]``). Top chain i enters at ``scan_in[i]``, passes segment i of
every partition and a share of the top's own flops, and leaves at
``scan_out[i]``. The order of the partitions along a chain follows their
placement, to keep the stitching short.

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

                 north: clk rst_n bx0 scan_en scan_in scan_out
   +--------------------------------------------------------------+
   |  north rows: north pin registers, clock root, reset register |
   +--------------------+---------+--------------------+----------+
   | u_acc1 (R0)        |         | u_acc2 (MY)        |
   | macros on north    |         |    macros on north |
   | and west edges     | u_ranker|    and east edges  |
   |           hist ->  |  spans  |  <- hist           |
   +--------------------+  both   +--------------------+
   | u_acc0 (R0)        |  rows   | u_acc3 (MY)        |
   |                    |         |                    |
   +--------------------+---------+--------------------+----------+
   |  south strip: pin registers, fan-out, configuration decoder, |
   |  reset pipeline, output registers                            |
   +--------------------------------------------------------------+
     south: trk0..3 bit-interleaved | asc0..3 | vtx

The die is about 460 x 295 um, about 1.6:1 (1.56). The ranker sits in the
middle and spans both rows, and every accumulator abuts it across one channel,
because 256 bits of histogram per cycle and the candidate, sum and list buses
pass there. The east accumulators are mirrored (MY) instances of the one
``sector_acc`` block, so one abstract serves all four. The top keeps a strip
along the south edge for the wide interfaces and rows along the north edge
for the north pins' registers and the clock root.

Every channel between partitions, and between the two rows, is at most
12 um wide. The width adds up as 2 x 172 + 75 + 2 x 12 = 443 um of partitions
and channels, and the height as 2 x 120 + 12 = 252 um of partitions, with the
south strip (about 20 um), the north rows and the core margins taking the
rest of the die.

Rows in a channel of 12 um or less get no taps from the stock tap step. Any
top-level cell placed in a channel needs taps, which the project's floorplan
script places itself.

Partition outlines
~~~~~~~~~~~~~~~~~~

The outlines are sized from the final revision, because the same outlines
must hold both revisions. A cell is taken at 0.13 um2 on average, and 15% is
added for scan, the clock tree, hold buffers and repair (about 8 to 24% on
this kit). Utilization is standard-cell area (taps included, fill and decap
left out) plus macro area, over core area, measured on the routed final
revision. The cell counts are the estimates of the statement of work plus the
final revision's 8%. First synthesis and placement replace them.

===================  ==================  ==================  ==============  ===========  ===========================
Level                Cells, base         Cells, final        Macro area      Utilization  Outline
                     (estimate)          (estimate)          (um2)           target
===================  ==================  ==================  ==============  ===========  ===========================
``sector_acc``       55,000              59,400              3,868           62%          about 172 x 120 um
``vertex_ranker``    70,000              75,600              0               60%          about 75 x 252 um
``siwa_pvf``         25,000              25,000              0               none set     south strip about
                                                                                          440 x 20 um, north rows
===================  ==================  ==================  ==============  ===========  ===========================

For the accumulator, 59,400 cells x 0.13 um2 = 7,722 um2, and with 15% added
8,880 um2. With the macros, 8,880 + 3,868 = 12,748 um2, and at 62% the core
needs 12,748 / 0.62 = 20,561 um2. At a height of 120 um that is 171.3 um, so
the outline is 172 x 120 um (20,640 um2, 61.8%).

For the ranker, 75,600 x 0.13 = 9,828 um2, and with 15% added 11,302 um2. At
60% the core needs 18,837 um2. Its height is set by the two accumulator rows
and the channel between them (252 um), so its width is 74.7 um, rounded to
75 um (18,900 um2, 59.8%).

The base revision lands lower on the same outlines. The accumulator needs
55,000 x 0.13 x 1.15 + 3,868 = 12,091 um2 (58.6%, 3.2 points lower), and the
ranker 70,000 x 0.13 x 1.15 = 10,465 um2 (55.4%, 4.4 points lower). The
statement of work expects about five points. The accumulator's drop is
smaller because its macros do not change between revisions.

The top's 25,000 cells take 25,000 x 0.13 x 1.15 = 3,738 um2, against about
8,800 um2 of south strip before the north rows are counted.

Macro placement
~~~~~~~~~~~~~~~

The macros take the accumulator's north edge and its outer (west) edge. The
eight histogram banks stand side by side at the ranker-facing (east) end of
the north edge, nearest the readout path, and the four track-buffer banks
continue the row toward the west. The two ambiguous-list memories sit on the
west edge below the row. All their pins are on the left edge in M4, so a macro
is placed R0 or MY and never turned by 90 degrees. Each macro's pin edge faces
a gap or the standard-cell area, never another macro's back, and every macro
has a keep-out halo. In the mirrored east instances the whole arrangement is
mirrored with the block.

Pins
~~~~

The long south edge carries every wide interface, in the order that the
neighbours use, from west to east.

==========  ====================================================================  ======
Edge        Ports, in order                                                       Pins
==========  ====================================================================  ======
South       ``trk0_*`` to ``trk3_*`` bit-interleaved: the four ``valid``, the     392
            four ``last``, then ``data[0]`` of streams 0 to 3, then ``data[1]``,
            up to ``data[95]``
South       ``asc0_*`` to ``asc3_*``, one stream after another (``valid``,        152
            ``last``, ``data[0]`` to ``data[35]``)
South       ``vtx_valid``, ``vtx_last``, ``vtx_data[0]`` to ``vtx_data[63]``      66
North       ``clk``, ``rst_n``, ``bx0``, ``scan_en``, ``scan_in[7:0]``,           20
            ``scan_out[7:0]``
==========  ====================================================================  ======

The 610 south pins on about 440 um leave an average of 0.72 um per pin, about
15 tracks of M5. The top's edge pins are on M5.

The partitions' pins are placed by edge.

=================  ==================  ==========================================================  =====
Partition          Edge                Ports                                                       Pins
=================  ==================  ==========================================================  =====
``sector_acc``     south               ``trk_``, ``asc_``, ``cfg_``, ``clk``, ``rst_n``,            124
                                       ``scan_en``, ``scan_in``, ``scan_out``
``sector_acc``     east (faces the     ``hist_``, ``cand_``, ``sum_``, ``amb_``                     408
                   ranker in R0)
``vertex_ranker``  west                ports of accumulators 0 (lower half) and 1 (upper half)     816
``vertex_ranker``  east                ports of accumulators 3 (lower half) and 2 (upper half)     816
``vertex_ranker``  south               ``cfg_``, ``vtx_``, ``clk``, ``rst_n``, ``scan_en``,         112
                                       ``scan_in``, ``scan_out``
=================  ==================  ==========================================================  =====

Pins on a south edge are on M5. Pins on a ranker-facing edge are on M4 and
M6, at an average of 0.29 um per pin. Each ranker pin faces the matching
accumulator pin across the channel, at the same height. A mirrored instance
keeps its pins' heights, so the same ranker pin positions serve both sides.

Layers
~~~~~~

The partitions route signals on M1 to M6. The top routes signals up to M7
and carries power on M8 and M9, which it also routes over the partitions.

Port budgets
------------

The top's port budgets are measured from the mean arrival of ``core_clk`` at
the top's pin registers.

=======================  ==========  ====================================================
Ports                    Budget      Left inside the top, after 25 ps of uncertainty
=======================  ==========  ====================================================
``trkS_*`` inputs        300 ps      454.7 ps from the pin to the pin register's setup
``ascS_*`` outputs       340 ps      414.7 ps from the output register's clock to the pin
``vtx_*`` outputs        410 ps      344.7 ps from the output register's clock to the pin
=======================  ==========  ====================================================

Every partition port but ``clk``, ``scan_en`` and the scan data pins is
registered directly behind or in front of its pin, so a path between two
partitions, or between a partition and the top's strip, runs from one port
register to another. The period of such a path is split between its two
sides and the top's wire between them. Each partition takes 40% of the period
(312 ps, including its uncertainty) for its own side, from its port register
to its pin or from its pin to its port register. The remaining 60% belongs to
the other side. Each partition's constraints therefore set the input and
output delay of every port at 468 ps. On a path between two partitions the
top's wire across the channel gets the 20% (156 ps) that neither partition
takes. On a path from the top's strip, the top's own register and wire get
the whole 60%, which the far pair's runs over the near pair need.

A register-to-register path across a channel has only about 20 ps of hold
margin at the fast corner once the two blocks' clock trees differ, and their
timing views can differ by 23 to 40 ps in clock latency. Each partition's
constraints therefore give every port that faces another partition a
minimum-delay budget of about 40 ps, so each block pads its own side. The
flat-timing script checks these paths across the hierarchy before the top's
clock tree is built and again after it.

Power
-----

=================  ===============  ===========================  ===================  ========
Level              Rails            Straps                       Supply pins or feed  IR share
=================  ===============  ===========================  ===================  ========
``sector_acc``     M1, M2           M5, M6, with M5 crossing     M6                   0.5%
                                    every macro
``vertex_ranker``  M1, M2           M5, M6                       M6                   0.5%
``siwa_pvf``       M1, M2 in its    M5, M6 in its own rows,      feed points on M9    2.5%
                   own rows         M8, M9 over the die
=================  ===============  ===========================  ===================  ========

The macros' supply pins are on M4, and the accumulator's M5 straps cross
every macro to reach them. The top reaches the partitions' M6 supply pins
through via stacks from M8. The bumps are modelled as feed points on M9,
across each pad's width, at a pitch of 40 um or less for each rail.

The statement of work allows a static drop of 3% per rail. The drops of the
levels add, so the limit is shared as 2.5% at the top and 0.5% inside each
partition. Every SRAM macro is taken at 3 mW.

The top takes the larger share because it carries the whole die's current to
the feed points, while a partition only spreads its own current from its M6
pins to nearby rails. The accumulators' 14 macros draw 42 mW on 0.0206 mm2,
about 2.0 W/mm2 from the SRAMs alone. The drop of a grid fed at points grows
with the current density and with the square of the feed pitch. The design
review (``doc/design_review.rst``) starts from the kit's figure of 1.3 to 2.7%
at 1.6 W/mm2 with feeds 50 um apart. At
2.0 W/mm2 with feeds 40 um apart that is (2.0 / 1.6) x (40 / 50)^2 = 0.8
times as much, 1.0 to 2.2%, within the top's 2.5%. This is an estimate for the
SRAMs alone. The logic adds to it with the activity of the workload run, and
sign-off's IR-drop check at every level gives the figure.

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

This adds about 8% logic, which is 4,400 cells per accumulator and 5,600 in
the ranker by the estimates above. The top does not change. Synthesis of both
revisions gives the real per-partition growth.

The partition outlines, pin placement, macro placement and power grid are the
same in both revisions, with the same targets. To keep the pins fixed, every
partition port has its final width in both revisions (design review, row 15).
``sum_data`` is 58 bits in both, although the base revision needs only 34, and
the base revision sends zero in ``PP``. The top's ports and the vertex word
keep their widths too, with bits 63 to 48 at zero in the base revision. You
check the result by comparing the pin and macro placements of the two placed
databases with the floorplan check script.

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
