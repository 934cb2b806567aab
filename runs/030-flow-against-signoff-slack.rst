Run 30: why the flow's setup slack reads below sign-off's
=========================================================

The flow read +15.3 ps of setup on sector_acc where sign-off read +31.2 ps
(runs 18 and 19), and +0.01 ps on the ranker's final revision where sign-off
read +24.4 ps (runs 4 and 22). This run compared both on one database: the
final revision of sector_acc of run 23, signed off in run 27 (flow +22.5 ps,
sign-off +31.8 ps). The flow's worst path and sign-off's worst path were timed
in one session of the flow's timer on that database, first with the flow's
parasitics and then with sign-off's slow-corner SPEF
(``build/signoff/sector_acc-final/parasitics/SS.spef``):

==========================================  ==============  =================  =========
Endpoint                                    Flow's wires    Sign-off's wires   Sign-off
==========================================  ==============  =================  =========
u_association.g_sum[19].weight_sum[23]/D    +26.0           +31.3              +31.8
sum_data[24] (output port)                  +22.5           +23.3              +48.6
==========================================  ==============  =================  =========

Two causes account for the difference, and both leave the flow the pessimistic
one.

- Parasitics: the flow's extraction gives the internal path 5.3 ps more delay
  than sign-off's, which sets its own via resistances. The remaining 0.5 ps is
  in the clock reconvergence credit.
- Port budgets: the flow's worst path ends at an output port, whose budget is
  taken against a register's clock pin at the mean arrival. The flow times
  that reference as a capture clock, at its early arrival with the 5% derate
  (198.9 ps) less 5.5 ps of reconvergence credit. Sign-off reads the same
  path 25.3 ps better, which matches the reference taken at its late arrival
  (230.4 ps). The two reference pins that the two timers chose arrive within
  0.4 ps of each other in the flow, so the choice of pin is not the cause.

Derates, the SRAM views and the clock tree's latency do not differ: the same
constraint file carries the derates, the paths hold no SRAM, and both timers
propagate the same tree. The ranker's final revision ends at output ports in
the same way (``cand*_data``, behind hold buffers), so the same two causes
apply there; its paths were not timed in this comparison. The flow is kept as
it is, because it is the pessimistic one.
