Run 24: sector_acc final on the sized outline, static drop missed
=================================================================

``signoff run signoff/sector_acc.toml -D revision=final --record -j 8`` on the
first layout of the sized accumulator (flow of 3dc82f0) ended in SIGNOFF FAIL
after 23 minutes: 27 checks passed, and ``ir`` failed on VDD::

    fail drop/VDD: 0.56043 % (at most 0.5), 3.92 mV at clkbuf_5_7__f_clk (20.277, 106.65)

The drop was on one rail segment. The lower ambiguous list stands at
y = 108.672 um, and its own grid has a 2.0 um halo, which ended at 106.672 um,
22 nm above the VDD rail at 106.65 um. The core's M5 straps stop at the halo,
so the rail between the track buffers' halo and x = 21.4 um had no via to M5,
and the voltage file shows M1-M2 vias at 104.49 to 106.11 um on the straps
beside it but none at 106.65 um. The same geometry was in the earlier layouts,
where no large cell sat on the segment. This time a BUFx4 of the clock tree
did.

Commit cdd7802 gives the lists' grid a 1.91 um halo above and below. The
lists' bottoms sit 0.132 and 0.18 um above a rail, the rails are 0.27 um
apart, and with 1.91 um both grid edges lie 0.11 to 0.16 um from the nearest
rails. An ``--only ir`` run of the new layout read 0.429% and 0.433%, and the
whole run of it (run 27) passed.
