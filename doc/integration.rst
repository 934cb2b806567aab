Siwa-PVF integration notes
==========================

Siwa-PVF is delivered as one hard block, ``siwa_pvf``, built in ASAP7 for a
core clock of 1.2825 GHz (779.7 ps). The block has one clock pin, 630 signal
pins on its south and north edges, signal wires on M2 to M7 and power straps
on M7, M8 and M9 over its whole die. Inside it, four instances of the sector
accumulator (``sector_acc``) and one vertex ranker (``vertex_ranker``) are
hardened partitions, which the top places as blocks from their abstracts. What
the ports carry is specified in the interface specification
(``doc/interface.rst``), and the floorplan and clocking are derived in the plan
(``doc/plan.rst``).

The two revisions, ``base`` and ``final``, share the outlines, the pins, the
partition and macro placement and the power grid. The ``PINS`` sections of the
two revisions' routed DEFs of run 23 are identical at every level. Positions
below are read from those DEFs (``build/LEVEL-REV/6_final.def``) and are in um,
with the origin at the lower left corner of the die and pin positions given at
the pin's centre line.

Hand-off views
--------------

``make handoff`` collects the views of both revisions in
``build/handoff/REV/LEVEL/``, the partitions before the top, from layouts that
``make gds`` has built. ``manifest.txt`` lists every file with its sha256, the
commit and the layout run. The latest hand-off was collected in the release's
clean checkout of commit ``3953ae9`` from the layouts of run 56 (58 files,
``make handoff HANDOFF_RUN=56 ABSTRACT_DIR=build/handoff-abstracts``).

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``LEVEL.gds``              the layout, at the top with the partitions' layouts merged in
``LEVEL.v``                the routed netlist, with scan
``LEVEL.slow.spef``,       the extracted parasitics of the level's own wires, one
``LEVEL.fast.spef``        extraction under both names
``LEVEL.func.sdc``,        the constraints of the functional and the scan shift mode
``LEVEL.shift.sdc``
``LEVEL.pins.csv``         the pin order file
``LEVEL.lef``              a partition's abstract: outline, pins and obstructions
``LEVEL.slow.lib``,        a partition's timing views at SS (0.63 V, 100 C), TT and
``LEVEL.typical.lib``,     FF (0.77 V, 0 C)
``LEVEL.fast.lib``
=========================  ==========================================================

The platform's extraction rules hold one corner, so both SPEF files of a level
are the same extraction. The SDC files source the sign-off installation's
helper ``sdc.tcl``, which defines the mean clock arrival that the port budgets
count from, so you need that helper to read them. The hand-off holds no LEF and
no timing view of the top itself, and no run records one.

The full order of the pins, pin by pin, is given in the pin order file of the
hand-off. This document summarises the pins by group and edge.

The 56 SRAM macros (``fakeregfile_128x64``, ``fakeram7_128x64`` and
``fakeram7_64x28``) have no layout in the platform, so they stay black boxes
in the GDS of every level (the GDS merge log of run 23 says so for each of the
three).
You must supply their layout, or treat them as black boxes in your own checks.

Outlines and placement
----------------------

Every level has a core margin of 1.08 um on each side (``flow/outlines.mk``).
The partition cores were resized in commit e3b5e2b so that the final
revision's routed content of runs 18 and 4 lands at the specified utilization,
and the top follows from them (``flow/siwa_pvf/config.mk``).

=================  ==================  ==================  =========  =================
Level              Core (um)           Die (um)            Target     Routed, final,
                                                                      run 23
=================  ==================  ==================  =========  =================
``sector_acc``     151.416 x 120.15    153.576 x 122.31    62%        62.04%
``vertex_ranker``  129.546 x 254.07    131.706 x 256.23    60%        59.88%
``siwa_pvf``       451.818 x 283.23    453.978 x 285.39    none set   not applicable
=================  ==================  ==================  =========  =================

The routed utilization is the flow's finish report of run 23
(``reports/6_final.rpt``), counting cells, taps and macros over the core. The
top's die is 1.59:1. Its area of 129,561 um2 and the partitions' dies of
18,784 and 33,747 um2 stay below the goals of 132,940, 18,790 and 33,760 um2
in ``signoff/*.limits.toml``.

The partitions stand in two rows above a south strip of rows, with the ranker
in the middle spanning both rows, and the east pair mirrored so that every
accumulator faces the ranker (``flow/siwa_pvf/floorplan.tcl``). The table
gives the placement of run 23, as the floorplan log reports it and the DEF
holds it.

============  =================  ===========  ====================  ====================  ===========
Instance      Cell               Orientation  Lower left            Upper right           Serves
============  =================  ===========  ====================  ====================  ===========
``u_acc0``    ``sector_acc``     R0           (1.104, 19.440)       (154.680, 141.750)    stream 0
``u_acc1``    ``sector_acc``     R0           (1.104, 153.360)      (154.680, 275.670)    stream 1
``u_ranker``  ``vertex_ranker``  R0           (161.136, 19.440)     (292.842, 275.670)    all four
``u_acc2``    ``sector_acc``     MY           (299.280, 153.360)    (452.856, 275.670)    stream 2
``u_acc3``    ``sector_acc``     MY           (299.280, 19.440)     (452.856, 141.750)    stream 3
============  =================  ===========  ====================  ====================  ===========

===================================  ===================================
Space                                Size or place (um)
===================================  ===================================
Channel west of the ranker           6.456
Channel east of the ranker           6.438
Channel between the rows             11.61
South strip (rows)                   y = 1.08 to 19.44
North rows                           y = 275.67 to 284.31,
                                     x = 157.004 to 297.004
===================================  ===================================

The channels are at most 12 um, as specified. The rows beside the partitions
are removed, so no top cell sits in a channel, and the 1,664 nets that join
two partitions across a channel are kept from repair (floorplan log of
run 23).

Pins
----

Top level
~~~~~~~~~

Every top pin is an M5 shape 0.024 um wide that reaches 0.3 um into the die
from its edge. The south pins stand 0.72 to 0.768 um apart (15 or 16 M5
tracks).

======  ==========================================  ======  =====  ====================
Edge    Pins, west to east                          Dir     Count  x (um)
======  ==========================================  ======  =====  ====================
South   ``trk0_valid`` to ``trk3_valid``            in      4      3.084 to 5.292
South   ``trk0_last`` to ``trk3_last``              in      4      6.012 to 8.220
South   ``trkS_data``, bit-interleaved (bit 0 of    in      384    8.940 to 290.604
        streams 0 to 3, then bit 1, up to bit 95)
South   ``asc0_valid``, ``asc0_last``,              out     38     291.324 to 318.540
        ``asc0_data``
South   ``asc1_*`` in the same order                out     38     319.260 to 346.476
South   ``asc2_*`` in the same order                out     38     347.196 to 374.412
South   ``asc3_*`` in the same order                out     38     375.180 to 402.348
South   ``vtx_valid``, ``vtx_last``, ``vtx_data``   out     66     403.116 to 450.876
North   ``scan_in[7:0]``                            in      8      167.004 to 197.004
North   ``rst_n``, ``bx0``, ``clk``, ``scan_en``    in      4      221.004 to 233.004
North   ``scan_out[7:0]``                           out     8      257.004 to 287.004
======  ==========================================  ======  =====  ====================

The clock pin is at x = 228.972 um on the north edge. The west and east edges
carry no pins.

Partitions
~~~~~~~~~~

The partitions' pins are given in each partition's own coordinates. Link pins
(to the neighbouring partition) are M4 shapes 0.024 um tall on the side edges,
and the pins that face the south strip are M5 shapes 0.024 um wide on the
south edge. Both reach 0.3 um into the partition.

=================  ===========  =====================================================  =====  =====================
Partition          Edge, layer  Pins, in order                                         Count  Range (um)
=================  ===========  =====================================================  =====  =====================
``sector_acc``     south, M5    ``trk_`` (``trk_data``, ``trk_header``, ``trk_last``,  40     x = 5.628 to 44.988
                                ``trk_valid``)
``sector_acc``     south, M5    ``cfg_``                                               27     x = 49.548 to 69.228
``sector_acc``     south, M5    ``scan_in``, ``rst_n``, ``clk``, ``scan_en``,          19     x = 72.252 to 87.372
                                ``scan_out``
``sector_acc``     south, M5    ``asc_``                                               38     x = 91.932 to 134.316
``sector_acc``     east, M4     ``amb_``, from the bottom                              31     y = 1.980 to 8.076
``sector_acc``     east, M4     ``sum_``                                               62     y = 8.316 to 20.700
``sector_acc``     east, M4     ``cand_``                                              47     y = 20.892 to 30.204
``sector_acc``     east, M4     ``hist_``                                              268    y = 30.444 to 84.636
``vertex_ranker``  west, M4     ports of accumulator 0, in the accumulator's order     408    y = 1.980 to 84.636
``vertex_ranker``  west, M4     ports of accumulator 1, in the accumulator's order     408    y = 135.900 to 218.556
``vertex_ranker``  east, M4     ports of accumulator 3, in the accumulator's order     408    y = 1.980 to 84.636
``vertex_ranker``  east, M4     ports of accumulator 2, in the accumulator's order     408    y = 135.900 to 218.556
``vertex_ranker``  south, M5    ``cfg_``                                               27     x = 3.660 to 39.948
``vertex_ranker``  south, M5    ``scan_in``, ``rst_n``, ``clk``, ``scan_en``,          19     x = 43.836 to 65.868
                                ``scan_out``
``vertex_ranker``  south, M5    ``vtx_``                                               66     x = 69.756 to 128.028
=================  ===========  =====================================================  =====  =====================

The link pins stand 0.192 to 0.24 um apart (four or five M4 tracks). Each
ranker pin is at the same height above the ranker's bottom as the matching
accumulator pin above the accumulator's bottom. In the top, accumulator 0's
band and the ranker's lower west band both run from y = 21.420 to 104.076 um,
and the upper bands from y = 155.340 to 237.996 um. A mirrored accumulator
keeps its pins' heights, so ``u_acc2`` and ``u_acc3`` meet the ranker's east
bands the same way, with their link pins on their west side.

Port budgets
------------

Every budget is measured from the mean arrival of the clock at the level's own
registers. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output is
loaded with 3 fF. The budgets are set in the constraints
(``constraints/LEVEL.MODE.sdc``) and held by the sign-off configuration
(``[[timing.port]]`` in ``signoff/LEVEL.toml`` and
``signoff/LEVEL.limits.toml``).

The block's own pins have the budgets below outside the block, and your level
must meet them. Because they count from the block's mean clock arrival at its
registers, your timing of these paths must include the block's insertion delay.

==============================  =====  ===========  ============  ======================
Pins                            Mode   Max (ps)     Min (ps)      Set by
==============================  =====  ===========  ============  ======================
``trkS_*`` inputs               func   300          0             the specification
``rst_n``, ``bx0``,             func   300          0             the project
``scan_in`` inputs
``ascS_*`` outputs              func   340          0             the specification
``vtx_*`` outputs               func   410          0             the specification
``scan_out`` outputs            func   100          0             the project
every input and output          shift  2,500        0             the project
==============================  =====  ===========  ============  ======================

``rst_n`` and ``bx0`` are taken to come from the same board logic as the
track streams, so they have the tracks' budget. ``scan_out`` is undefined in
functional mode, and its 100 ps only keep the path from the last flop of each
chain in the south strip to the north pin inside the period. In shift mode the
tester drives and strobes every pin at half the 5 ns shift period. The
specification allows a port register at most 39 ps from the mean clock
arrival, and run 31 measured at most 17.2 ps over the top's 426 port registers
at SS (final revision).

The partitions' budgets share the period of each crossing out as 30% to the
driving partition (234 ps), 20% to the top's wire (156 ps) and 50% to the
receiving partition (390 ps). The minimum of -40 ps on every partition port makes each side
keep 40 ps of hold margin of its own, so a crossing holds when the two clock
trees differ by up to 40 ps.

=================================  =====  ===========  ============
Partition ports                    Mode   Input (ps)   Output (ps)
=================================  =====  ===========  ============
every port, maximum                func   390          546
every port, maximum                shift  2,500        3,500
every port, minimum                both   -40          -40
=================================  =====  ===========  ============

The top's functional constraints cut the path to the partitions'
``scan_in`` pins with a false path, because the partitions' timing views carry
their scan arcs unconditionally and ``scan_en`` is held at 0 in that mode. The plan
proves the exception in its section Timing exception.

Clock
-----

One clock pin, ``clk``, carries ``core_clk`` (779.7 ps, mode ``func``) or
``shift_clk`` (5 ns, mode ``shift``). Every level takes 25 ps of setup and
8 ps of hold uncertainty with 5% OCV. There is no other clock and no
asynchronous crossing. The top's clock root sits in the north rows below the
clock pin (``flow/siwa_pvf/clock_root.tcl``).

Each partition's clock tree is built inside the partition, and its insertion
delay comes with its timing views. The table gives the rising-edge
``min_clock_tree_path`` and ``max_clock_tree_path`` at the ``clk`` pin of
the abstracts of the run-45 layouts (``build/siwa_pvf-REV/abstracts/*.lib``),
at a clock transition of 20 ps. The tables run from 0 to about 310 ps of
transition, and the falling-edge tables are 10 to 30 ps longer.

=================  =======  ==================  ==================
Partition          Corner   Base (ps)           Final (ps)
=================  =======  ==================  ==================
``sector_acc``     slow     181.12 to 213.96    196.63 to 218.54
``sector_acc``     typical  138.85 to 159.04    147.18 to 167.41
``sector_acc``     fast     113.00 to 127.53    116.93 to 137.62
``vertex_ranker``  slow     236.11 to 262.57    247.59 to 279.42
``vertex_ranker``  typical  178.06 to 197.59    187.21 to 210.17
``vertex_ranker``  fast     143.87 to 159.73    151.43 to 169.96
=================  =======  ==================  ==================

The ranker's tree is the deeper one at every corner, and the top's tree must
take up the difference ahead of the partitions' ``clk`` pins. After routing, the
top balances its own registers against the partitions' at the leaves of its
tree (``flow/siwa_pvf/post_route.tcl``, run 18).

The top's clock offset into a partition is the mean clock arrival of the
partition's own registers less that of the top's own registers. The top's
finish stage gives it per partition in ``reports/6_final.boundary.rpt``, from
the clock pin's arrival plus the insertion delay of the partition's view.
Against flat timing that figure reads up to 2 ps later at the slow corner and
6 ps later at the fast one, so it is the one to quote (run 29). On the layouts
of run 45 the largest offset is -26.8 ps (slow, ``u_acc2``) and +13.1 ps
(fast, ``u_acc0``) in the base revision, and -23.6 ps (slow, ``u_acc2``) and
+9.0 ps (fast, ``u_ranker``) in the final one, at most 27 ps either way.

The top's finish stage reports the clock latency from the block's ``clk`` pin,
the partitions included (``reports/6_final.latency.slow.rpt`` and
``6_final.latency.fast.rpt`` in ``build/siwa_pvf-REV/``).

What the abstracts leave out
----------------------------

The top is placed, routed and timed on the partitions' abstracts. The
abstracts are written by
``flow/abstract.tcl`` from each level's routed database.

- The LEF (``write_abstract_lef -bloat_occupied_layers``) gives the outline,
  the pins and an obstruction over the whole die on every layer that the level
  uses (M1 to M6 and the Vt layers for a partition). It has no internal wires,
  no antenna values and no ``SYMMETRY`` statement, although the top places
  ``sector_acc`` mirrored (MY). The ASAP7 technology LEF has no antenna rules
  either.
- The Liberty (``write_timing_model``) gives the arcs from the ports to the
  port registers and from the registers to the outputs, the clock tree path
  tables, the minimum period and pulse width, and the pin capacitances. It
  has no internal register-to-register paths and no power data. Every view is
  written without the driving cells and without the case analysis on
  ``scan_en``, so one view serves both modes.
- The top's own sign-off times the partitions by these views, so its slack
  leaves out the paths inside them. Flat timing (``make flat_timing``), with
  every level's netlist and parasitics, covers those paths in functional mode
  (run 45: setup +23.2 / +15.3 ps, hold +7.8 / +8.0 ps, base / final).
- The top's drop check loads each partition with the power of its own sign-off
  run, fed at the middles of its M6 supply pins, so the top's drop is an
  estimate.
- The sign-off command's ``levels`` check does not hold a partition's Liberty
  to its layout, and does not check that the levels' budgets match. The split
  of the budgets is derived in the plan, section Port budgets.

Typical-only memory views
~~~~~~~~~~~~~~~~~~~~~~~~~

The three SRAM macros have one Liberty view each, typical at 0.7 V and 25 C
(``tt_1.0_25.0``), and the project's models of them are behavioural
(``macros/``). The same view is read at the slow and the fast corner (the
Makefile's ``FAST_MACRO_LIB_FILES``), with a derate of 10% either way in the
accumulator's constraints, and the flow adds 50 ps of hold uncertainty at the
memories' clock pins. The following figures therefore rest on that view and are
estimates:

- Every setup and hold figure of ``sector_acc`` that involves a memory path,
  at both corners (runs 27 and 34), and the flat timing of run 23.
- The accumulator's timing views at all three corners, which are written from
  timing with the memories at that view.
- The memories' power (their Liberty power plus the specification's 3 mW per
  macro), and with it the accumulator's power (137.1 mW in run 34, 138.4 mW in
  run 27) and every drop figure of ``sector_acc`` and of the top.

The ranker has no memories, so its own figures do not rest on that view.

Power
-----

The block's supply pins are its M9 straps, which cover the whole die. The top
grid is built by ``flow/siwa_pvf/power_grid.tcl``, and the positions below are
read from the top's DEF of run 23.

=====  ==========  =========  ======================  ====================================
Layer  Direction   Width      Pitch of each rail      Position
=====  ==========  =========  ======================  ====================================
M9     vertical    1.6 um     8.0 um                  VSS at x = 3.08 + 8n, VDD at
                                                      x = 7.08 + 8n, from y = 1.071 to
                                                      284.33 (57 VSS, 56 VDD)
M8     horizontal  1.5 um     5.0 um                  VSS at y = 6.08 + 5n, VDD at
                                                      y = 8.58 + 5n (56 of each)
M7     vertical    0.544 um   10.8 um                 VSS at x = 3.08 + 10.8n, VDD at
                                                      x = 8.48 + 10.8n
M1,    horizontal  0.018 um   0.54 um                 rails of the south strip and the
M2                                                    north rows, with via stacks to M7
=====  ==========  =========  ======================  ====================================

The partitions' supply pins are M6 straps 0.288 um wide, and the top joins
them with vias wherever its M7 straps cross them. ``sector_acc`` has 45 straps
of each rail at a pitch of 2.7 um, cut into 149 pieces around the histogram
banks' pin columns (``flow/sector_acc/power_grid.tcl``). ``vertex_ranker`` has
47 of each rail at 5.4 um (``flow/power_grid.tcl``). Inside a partition the
straps are M5 and M6 over M1 and M2 rails.

Each accumulator also draws the 32 M4 supply pins of its two ambiguous lists
(``fakeram7_64x28``) as bars of its own metal, the size and net of each pin.
Their M5 straps land on those pins with 0.312 x 0.096 um M4 vias, which break
M4.W.3 where the memory is an empty cell, as in the top's DRC (runs 31 and
38). The bars lie within the pins, so a memory layout of your own merges with
them and adds nothing.

The sign-off drop check models the bumps as a checkerboard of VDD and VSS on
a 20 um step, each with a 16 um pad that feeds the M9 straps of its rail. That
gives 137 VDD bumps with 274 feed points and 136 VSS bumps with 272 feed
points, at x = 19.08 to 431.08 um and y = 22.695 to 262.695 um
(``signoff/siwa_pvf.power.toml``). The flow's feed points of run 23 are the
same as those in that file. The top's drop figures hold for these feed points
only. If your bumps or your grid above M9 differ, run the drop again with your
own feed points.

The specification allows a static drop of 3% per rail, shared as 0.5% inside
each partition and 2.5% at the top, because the drops of the levels add. The
figures are those of the whole sign-off runs of the layouts of run 45.

=================  =====  ====  ===================  ==========  ===========
Level              Rev.   Run   Drop, VDD / VSS      Limit       Power
=================  =====  ====  ===================  ==========  ===========
``sector_acc``     base   47    0.429% / 0.433%      0.5%        137.2 mW
``sector_acc``     final  46    0.429% / 0.433%      0.5%        138.4 mW
``vertex_ranker``  base   52    0.292% / 0.321%      0.5%        39.0 mW
``vertex_ranker``  final  48    0.359% / 0.337%      0.5%        47.2 mW
``siwa_pvf``       base   53    1.42% / 1.61%        2.5%        593.5 mW
``siwa_pvf``       final  51    1.43% / 1.63%        2.5%        606.6 mW
=================  =====  ====  ===================  ==========  ===========

The top's power is the whole block's, with each accumulator at its run's power
and the ranker at its own. The sign-off check takes a partition's power from
its own whole run; a top run without those runs loads the partitions with
nothing and says nothing of it (run 26).

Keep-outs and layers
--------------------

=================  =================  ===================  =====================
Level              Signal layers      Supply straps        Supply pins
=================  =================  ===================  =====================
``sector_acc``     M2 to M6           M5, M6               M6
``vertex_ranker``  M2 to M6           M5, M6               M6
``siwa_pvf``       M2 to M7           M7, M8, M9           M9
=================  =================  ===================  =====================

The partitions' LEFs block M1 to M6 over their whole dies, so the top routes
over the partitions on M7 only, which it shares with its own M7 straps. No top
cell can be placed over a partition or in a channel. The block uses every
layer up to M7 for signals, and its M8 and M9 straps cover the whole die, so
you route no signal across it.

Scan
----

Every flop is a scan flop on one of eight chains. Top chain i enters at
``scan_in[i]``, passes segment i of ``u_acc0``, ``u_acc1``, ``u_ranker``,
``u_acc2`` and ``u_acc3`` in that order, then a share of the top's own flops,
and leaves at ``scan_out[i]`` (``flow/scan_stitch.tcl``, with the top's
flops spliced in front of the scan outputs). The plan describes the chains in
its section Scan. The place logs of run 23 give these chain lengths, for
chains 0 to 6 and for chain 7.

=====================  =========  =========  =========  =========
Flops per segment      Base       Base       Final      Final
                       (0 to 6)   (7)        (0 to 6)   (7)
=====================  =========  =========  =========  =========
``sector_acc``, each   1,128      1,125      1,294      1,289
``vertex_ranker``      2,252      2,249      2,710      2,707
top's own flops        146        139        146        139
whole chain            6,910      6,888      8,032      8,002
=====================  =========  =========  =========  =========

To shift, hold ``scan_en`` at 1 and clock ``clk`` at up to 200 MHz
(``shift_clk``, 5 ns, ``constraints/siwa_pvf.shift.sdc``). A full load of the
longest chain takes 6,910 shift cycles in the base revision and 8,032 in the
final revision. ``scan_en`` reaches every scan flop and every clock gate
through a buffer tree and is never registered, and the test enable of every
clock gate is ``scan_en``, so every gated clock runs during shift. Resets are
synchronous and need no bypass. In functional mode you must hold ``scan_en``
at 0, because the block is timed only with it at 0 in that mode. While
``scan_en`` is 1 every output is undefined, and a reset must follow scan shift
before traffic is sent.

Reset and bunch zero at the pins
--------------------------------

The rules are given in full in the interface specification, sections Reset and
Configuration. In outline:

- ``rst_n`` is synchronous and active low, and is sampled at every edge. One
  edge at 0 is a complete reset.
- Words, configuration words and ``bx0`` sampled before edge R + 140 are
  ignored, where R is the first edge at which ``rst_n`` is sampled 1 again.
  The histograms are cleared in that time.
- The first event seen after R + 140 is discarded on every stream, and
  processing starts with the next event.
- The outputs are invalid from at most 8 edges after ``rst_n`` is first
  sampled 0 until the first output of the first processed event. An output
  at edge n is the value that a receiver samples at edge n.
- An accepted ``bx0`` activates the staged configuration. It is expected once
  per orbit (every 198 slots). A source that sends it more often must let each
  event's last vertex word leave before the second ``bx0`` after the event was
  tagged; that ``bx0`` may come at the earliest one edge before the event's
  ``vtx_last`` word is seen at the pins.

``rst_n`` and ``bx0`` are registered in the north rows, below their pins, and
pass through pipelines as deep as the track path. The partitions have no
``bx0`` pin. The top sends each accepted ``bx0`` as ``cfg_activate``.

Sign-off coverage
-----------------

On the layouts of run 45, every level passes its whole sign-off run in both
revisions: ``sector_acc`` (runs 46 and 47, final and base), ``vertex_ranker``
(runs 48 and 52) and the top (runs 51 and 53), whose ``levels`` check read the
partitions' runs of the same revision. Release 1.0 is not made yet. From a
clean checkout of commit ``3953ae9`` (run 56), ``RELEASE=1 make signoff``
laid every level out again (every DEF byte-identical to run 45's) and passed
the release bars (``--release``) on ``sector_acc`` in both revisions,
``vertex_ranker`` base and the top's base revision, with the same figures as
the runs above. ``vertex_ranker`` final and the top's final revision have not
been run with the release bars at that commit. As trials on a working
checkout, ``sector_acc`` final and the top's final revision passed them in
run 55.

DRC is judged on a draw of windows of 10 um, not on the whole die. Besides
the draw of each whole run, runs 50 and 54 drew other windows with the seeds
31 and 32 (``--only drc`` in a folder of its own), and
``scripts/drc_coverage.py`` counted the windows that the draws covered
together.

=================  =====  ==============================  ====================
Level              Rev.   Draws                           Windows covered
=================  =====  ==============================  ====================
``sector_acc``     base   run 47, run 50 (seeds 31, 32)   91 of 208
``sector_acc``     final  run 46, run 50 (seeds 31, 32)   97 of 208
``vertex_ranker``  base   run 52, run 50 (seeds 31, 32)   159 of 364
``vertex_ranker``  final  run 48, run 50 (seeds 31, 32)   166 of 364
``siwa_pvf``       base   run 53, run 54 (seed 31)        442 of 1,334
``siwa_pvf``       final  run 51, run 54 (seed 31)        438 of 1,334
=================  =====  ==============================  ====================

The top's draw also covers the partitions' layouts inside its windows.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The release bars (``--release``) on ``vertex_ranker`` final at any commit,
  and on the top's final revision at the release's commit ``3953ae9``.
- DRC outside the windows drawn above, at every level.
- Timing with real slow and fast memory views. Every figure that rests on a
  memory is an estimate (see `Typical-only memory views`_).
- LVS at device level. On ASAP7 the sign-off command holds each cell's layout
  to its library's and traces the metal and vias of the GDS to every pin,
  supplies included, and extracts no device. The SRAM macros are black boxes,
  and at the top each partition is traced to its pins (run 9).
- Antennas. The sign-off antenna check was not applicable at every level in
  runs 46 to 48 and 51 to 53, and the abstracts carry no antenna values.
- Scan shift mode in flat timing. Flat timing reads the functional
  constraints only (run 4, ``scripts/flat_timing.tcl``).
- The memories' own layouts. The kit has none, so every memory is an empty
  cell in the GDS and is taken as its LEF pins. The accumulators draw the
  lists' M4 supply pins in their own metal (see Power), so the vias onto them
  are checked against metal at both levels (runs 41 and 43).
- The drop of run 16 (1.90% / 2.24%), which the layouts of runs 16 and 20 do
  not give again at equal partition loads (run 26).
- The static drop with your own bump map and package.
- Metal fill. The flow places filler cells and no metal fill
  (``flow/finish.tcl``).
