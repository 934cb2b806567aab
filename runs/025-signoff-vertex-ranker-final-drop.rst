Run 25: vertex_ranker final on the sized outline, static drop missed
====================================================================

The whole run of the ranker's final revision on its first sized layout (flow
of 73a97e8) was stopped after 25 minutes, once ``ir`` had failed, since the
verdict could only be FAIL and the four timing audits still had about 100
minutes to go. Every other check that had reported passed (slack, gatesim,
drc, routing, mutants and 17 more)::

    fail drop/VDD: 0.51514 % (at most 0.5), 3.61 mV at hist_data_q[571]$_DFF_P_ (129.573, 175.23)
    fail drop/VSS: 0.59757 % (at most 0.5), 4.18 mV at hist_data_q[571]$_DFF_P_ (129.573, 174.96)

The ranker takes the common grid, with M5 pairs every 5.4 um from 0.3 um inside
the core's west edge. The 130.626 um core had its last pair 0.73 um from the
east edge. The 129.546 um core has it 5.0 um from the edge, and the link
registers along that edge drew their current 4 to 5 um along the M1 and M2
rails to it.

Commit 72a7d19 gives the ranker its own grid script, which spreads 25 pairs
over 24 pitches of 5.36 um, the outer pairs 0.3 um inside both edges. The
whole run of the new layout (run 28) passed ``ir`` at 0.359% (VDD) and
0.337% (VSS), at clock buffers in the middle of the core.
