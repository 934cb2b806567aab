Run 10: a denser grid for sector_acc's IR drop (trial, not in the flow)
=======================================================================

Run 8 left sector_acc base at 2.25% (VDD) and 2.18% (VSS) of static drop
against the partition's 0.5%. The drop was traced in the IR files of run 8
(ir/NET.voltage.csv and current.csv), and grids were tried on copies of the
flow in a scratch folder; the committed flow is unchanged.

Cause. The sign-off command feeds the partition over its M6 pin shapes, which
are the M6 straps, so the whole drop lies between those straps and each
memory's M4 supply pins. Each memory draws its Liberty power plus the 3 mW
that the specification adds (10.0 mW for a histogram bank, 6.6 mW for a track
buffer or an ambiguous list in the IR files). The current of a pin enters at
the pin's middle, runs 1.3 to 4.1 um along the 0.096 um M4 pin (about
5 ohm/um), climbs to an M5 strap and runs along it to an M6 strap. At a 5.4 um
pitch on both layers these paths are long, and the ambiguous lists, only 6 um
tall, are crossed by a single M6 strap of each net.

Trials, from the project's own drop estimate at the floorplan (the flow's grid
analysis with the kit's resistances and the memories' power; on the committed
grid it reads 2.09% where sign-off reads 2.25%):

==============================================  ==================  ====================
Grid                                            Drop VDD / VSS      Note
==============================================  ==================  ====================
M5 and M6 at 5.4 um (committed)                 2.09% / 2.02%       sign-off: 2.25 / 2.18
fine M5 (1.08 um) over every memory             n/a                 the M6 pieces between
                                                                    the bank pin strips
                                                                    are cut off
fine M5 over the memories only, core M5 2.7     about 1.0 / 1.1%    straps stop at the
or 1.8 um                                                           memory edge
M5 and M6 at 2.7 um                             0.45% / 0.45%       no margin for logic
M5 at 1.8 um, M6 at 2.7 um                      0.36% / 0.33%       routed, see below
==============================================  ==================  ====================

The last grid was taken through routing: 0 router violations, setup +24.5 ps
and hold +22.3 ps at the slow corner, +103.7 and +6.0 ps at the fast one,
utilization 57.91% (57.69% before), wire length 240,064 um (236,345 before).
The sign-off command's ir check on it had not finished when this record was
written, so the proposal rests on the estimate.

Proposal for the next change of the flow: make the M5 and M6 strap pitches
settings of flow/power_grid.tcl (5.4 um by default, so the ranker keeps its
grid) and set them to 1.8 um (M5) and 2.7 um (M6) in
flow/sector_acc/power_grid.tcl, with the reason in a comment. The partition
then has about twice as many M6 pin shapes, so its abstract changes and the
top's grid over it must be checked again.
