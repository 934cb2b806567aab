Runs 43 and 44: the top on the wide long wires, and a run cut off
=================================================================

Run 43
------

``signoff run signoff/siwa_pvf.toml -D revision=final --record -j 8`` ran whole
on the top's final revision of run 42 (flow of c7194ce), over the
accumulator of run 39 and the ranker of run 28, with an empty
``signoff/pending``. Verdict: **SIGNOFF PASS**, 29 checks passed. Its log and
output folder were on a machine that was replaced before they were saved into
the project; the figures below are the ones that ``--record`` wrote into
``runs/signoff.csv`` and the ones read off the report before the machine was
replaced. Its time was not kept.

==================================  ==========================================
Figure                              Run 43
==================================  ==========================================
Setup slack, SS                     +145.7 ps
Hold slack                          +17.5 ps
Power                               606.6 mW
Static drop, VDD / VSS              1.4346 / 1.6277%
Port registers from the mean        38.86 ps (limit 38.985 ps, 5% of the period)
Clock skew of the top's registers   44.5 ps
Mutants, all / control              28 of 30, 20 of 20 (8 and 25 survive)
Coverage, lines / branches          100% / 99.705%
Cells of all levels                 259,939
DRC windows drawn                   267 of 1,334
``levels``                          PASS on runs 39 and 28
==================================  ==========================================

The port register figure passed by 0.1 ps. The register at the limit was
``u_config_decode.bx0_q``, 38.9 ps before the mean clock arrival at SS; the
flow's boundary report of run 42 had it at 476.3 ps against a mean of 510.8
ps, 34.5 ps early. The north pin registers sit next to the clock root, and the
tree builder's chain for them is cut to an estimate of the long wire from the
south strip, so they can land early or late by tens of picoseconds.

Fix: the top's post-route step now puts a buffer on the clock pin of a north
pin register that is over 15 ps early at SS, and keeps it only where it
brings the register nearer the mean at both corners (commit 84f19fd). Run 45
shows the effect.

Run 44
------

The whole run of the top's base revision on the layout of run 42 started
after run 43 and was cut off when the machine was shut down. It gave no
verdict and recorded nothing.
