Run 38: bars over the lists' supply pins, and slew repair at the top
====================================================================

Two faults of the top's sign-off runs were traced to their causes and fixed in
the flow. The accumulators of both revisions were laid out again from the
floorplan, and the top of both revisions from its floorplan on the new
abstracts (flow of 0e0f297). The ranker's layouts of run 23 are unchanged.

Standalone strap landings on the lists' pins
--------------------------------------------

Run 31's 189 M4.W.3 markers sit on the 0.312 x 0.096 um M4 landings of the
ambiguous lists' own M5 straps (run 31, section The markers). The deck takes
every M4 shape narrower than 481 nm and flags its vertical edges of 48 to
480 nm. Where the memory is drawn with its LEF pins, each landing merges with
a pin 14.4 um long and nothing is flagged. In the accumulator's own GDS, where
the memories are empty cells, the landings stand alone. Run on that GDS with
KLayout, the rule's width and edge-length steps found 744 such edges in
``sector_acc`` final, all over the two lists, and none in either ranker GDS.
The top's draw of run 31 had seen 189 of them in one accumulator.

The accumulator's power grid now draws each of the lists' 32 M4 supply pins
as a bar of the partition's own metal, the size of the pin and on its net
(``flow/sector_acc/power_grid.tcl``). The bars add no metal outside the pins,
so the layout is the same where the pins are drawn. The same KLayout steps find
0 edges in the new GDS of both revisions. ``signoff/pending`` no longer has
the ``tool:`` row for M4.W.3.

Slew at the top
---------------

Run 36's miss at ``rebuffer2339/A`` is the far end of a scan net, ``net406``,
from the ``scan_in[7]`` port buffer at the north edge, 262 um down an M5 track
in the channel beside the ranker to the south strip, driven by one BUFx12.
The flow's extraction gives the net 30.8 fF and sign-off's 35.6 fF, with the
same 5.17 kOhm. The flow read the load's slew below its worst of 277.8 ps,
sign-off 329.6 ps at SS.

The top's post-route step now runs ``repair_design -slew_margin 20
-cap_margin 20`` on the extracted wires, ahead of hold repair, and its
changed nets are routed again with the hold buffers'. It sized that net's
driver to a BUFx24 and inserted 49 buffers on 41 nets (base), 48 on 40
(final). The flow's worst slew is now 203.8 ps (base) and 208.4 ps (final).

Results
-------

==================  ==============  ==============  ===============  ===============
Figure              sector_acc      sector_acc      siwa_pvf base    siwa_pvf final
                    base            final
==================  ==============  ==============  ===============  ===============
Setup, SS           +17.0 (+17.0)   +22.6 (+22.5)   +87.1 (+146.0)   +147.0 (+114.1)
Hold, FF            +6.3 (+6.2)     +6.1 (+6.9)     +19.5 (+17.8)    +17.9 (+19.1)
Cells               41,510          47,441          6,506            6,560
Utilization (%)     56.81           62.03           85.78            85.78
Router violations   0               0               0                0
==================  ==============  ==============  ===============  ===============

Slack in ps, run 23's figure in brackets. The top base revision's worst setup
path is now an internal one of the top, from ``u_stream_in1`` to
``u_event_align``. Flat timing of the whole design gives setup +23.2 ps and
hold +7.8 ps (base) and +15.3 / +8.0 ps (final), against +22.9 / +7.8 and
+15.3 / +8.0 in run 23. ``make check_routed`` passes on the accumulator's
final revision at 62.03%.

Not checked here: the repair also moves the top's SLVT share from 0.2% to
1.25% (base) and from 0.3% to 0.75% (final), from the sized drivers; the bound
is 35%.
