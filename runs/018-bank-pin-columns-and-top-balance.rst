Run 18: sector_acc's bank pin columns, and the top's clock balance
=================================================================

Run 16 failed the top's DRC on 20 M4.S.2 markers (38 nm against 40 nm) inside
the accumulators at histogram bank 2. This run traced them, changed the
accumulator's grid and laid out both revisions of the accumulator and the top
again, which showed a fault in the top's clock balance that is mended too.

The markers
-----------

The shapes were read from sector_acc's own base GDS of run 15 with a scratch
KLayout script (not committed; it is no DRC). At bank 2 (west edge at
x = 80.518 um) an M5 strap of the 1.8 um grid of run 11 runs at
x = 80.52 to 80.64 um, 2 nm inside the bank. Its vias onto the bank's M4
supply pins sit on the M5 track at x = 80.603 um, and their M4 landings start
at x = 80.580 um, 38 nm from the ends of the signal wires on the bank's pin
stubs (x = 80.542 um). The same 38 nm gap is in the accumulator's own GDS, so
the markers were in windows that sector_acc's own DRC draws had not taken; the
top's merge did not make them. No other bank has a supply via within 73 nm of
its edge.

Commit 5223aae keeps the M5 straps out of the strip in front of each bank's
pins, as the M6 straps already were (``flow/sector_acc/power_grid.tcl``). The
first layout with that change had 3 router violations at bank 3: with no strap
over the bank's first 0.3 um, the router climbed from one pin on the M5 track
38 nm inside the bank, and that via met the bank's VDD strap. An M5 blockage
over each bank from 0.03 um to 0.3 um inside its edge, kept through routing,
leaves the track west of the edge as the pins' only way up. Both revisions
then routed with no violation, and no via of any kind lies within 0.2 um
inside a bank's west edge in either GDS.

The static drop of the grid, by the scratch estimate of run 11 (the sign-off
analyzer on the floorplan, memories' power at their pins), reads 0.43% on both
rails, as before the change.

The top's clock balance
-----------------------

The top laid out on the new accumulator views (flow of 5223aae) routed clean,
but its post-route clock balance put one buffer ahead of each branch that
clocks only top registers, and that step moved the slow corner by 70 to 80 ps
and the fast one by 30 to 35 ps: from +21.2 / +26.7 ps (partitions after the
top's registers, slow / fast) to -59.7 / -7.7 ps in the final revision, and
from +27.6 / +25.6 ps to -42.0 / -5.1 ps in the base. The ports are timed
against the mean arrival of every register, so the top's port registers then
sat far after it. Flat timing of the final revision (``make flat_timing``)
missed hold by 18.3 ps at SS (``trk0_data[3]`` into ``u_stream_in0``), and
with that buffer simply taken out, by 8.8 ps at FF (``u_asc_out3`` to
``asc3_data[7]``), since the top's registers were then some 26 ps early.

Commit 43f8bed puts the balance buffers at the leaves instead, one ahead of
the registers of each leaf net (73 in the base, 53 in the final), a step of
31 / 18 ps (base) and 35 / 20 ps (final), and takes a step out again when it
leaves the larger corner's offset bigger than before. The partitions then end
-3.9 / +7.8 ps (base) and -14.1 / +6.8 ps (final) from the top's registers.

Results
-------

=================  ======  =========  ==========  ======  ==========  ============
Level              Rev.    Setup SS   Hold (FF)   Util.   Router      Flat timing
=================  ======  =========  ==========  ======  ==========  ============
``sector_acc``     base    +15.3 ps   +5.7 ps     57.6%   0           
``sector_acc``     final   +14.9 ps   +6.4 ps     63.2%   0           
``siwa_pvf``       base    +144.6 ps  +12.4 ps    85.7%   0           setup +19.3, hold +19.6 / +5.3 ps
``siwa_pvf``       final   +151.0 ps  +10.7 ps    85.7%   0           setup +19.1, hold +18.4 / +6.4 ps
=================  ======  =========  ==========  ======  ==========  ============

Setup and hold are the flow's figures after the finish stage. Flat timing's
worst paths at both corners now lie inside the ranker (``cand2_data``), as in
run 11. A partial sign-off run of the top base (``--only
clocks,electrical,slack``, out of the record) passed all three: port
registers at most 12.8 ps from the mean arrival at SS (at most 39.0 ps), and
hold slack +11.2 ps, where run 16 read +0.9 ps.
