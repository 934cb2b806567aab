Run 4: every level routed, and the top's clock built against the partitions
===========================================================================

Every level of both revisions went from placement through clock tree, global
and detailed routing, hold repair after routing, fill and GDS (flow of commit
f365e13; vertex_ranker base at 11772e0, before the stitch and hold fixes). The
figures are in the run table.

The first routing of sector_acc base left 526 router violations, all on M4 at
the west pins of histogram banks 1 and 7::

    router_violations 526

The macro's own supply straps start 24 nm from its 24 nm pin stubs, so a wire
entering a pin from a track that is not aligned with the stub breaks spacing to
the strap. The banks stood 12.14 um apart, which is not a multiple of the M5
track pitch, so each bank met the grid at another offset and two of them at a
bad one. The banks are now placed on the track grid, every bank at the same
offset, and all eight route clean.

The first routed vertex_ranker base ended with one endpoint at -3.0 ps of hold
at the fast corner, because nothing repaired hold after detailed routing. The
finish stage now repairs hold on the routed wires and routes the touched nets
again.

At the top, the tree builder takes each partition's insertion delay (about 190
to 265 ps at the slow corner) from its routed timing view. Views written from
placed partitions carry the whole clock load on the clk pin (about 9 pF) and
stop the builder, so the top is built on routed abstracts. On extracted wires
the builder still left the partitions' registers 40 to 80 ps later than the
top's own, so a balance step after routing adds delay ahead of the branches
that feed only top registers.

==============================  ==============  ==============
Figure (base / final)           Before          After
==============================  ==============  ==============
sector_acc router violations    526 / n/a       0 / 0
vertex_ranker fast hold (ps)    -3.0 / n/a      n/a / +6.4
Top partitions' registers       +40 to +80      -9 to +25 /
against the top's mean (ps)                     -13 to +38
==============================  ==============  ==============

Flat timing of the whole design (``make flat_timing``, every level's netlist and
parasitics, functional mode) gives setup +17.6 / +19.1 ps and hold +5.5 /
+6.1 ps, with the worst paths inside the partitions; the worst path across a
boundary has +170.9 ps of setup and +44.0 ps of hold. The base revision places
285,484 cells with taps after routing (runs 1 and 3 counted 250,225 before the
clock tree and hold repair).

Not checked here: shift mode in flat timing, and the sign-off command's own
checks, which run 5 covers for vertex_ranker base.
