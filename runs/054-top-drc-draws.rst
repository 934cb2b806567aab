Run 54: more DRC draws of the top's layouts of run 45
=====================================================

The sign-off command's ``drc`` check draws 267 of the top's 1,334 windows of
about 10 um. On the top's layouts of run 45 it was run alone with other
seeds, each in a folder of its own, beside the whole runs 53 and 55::

    signoff run signoff/siwa_pvf.toml -D revision=REV --only drc --seed N --out FOLDER -j 4

==============  ======  ==========================  =======================
Revision        Seed    Minutes                     Verdict
==============  ======  ==========================  =======================
final           31      103                         PASS (drc 3 of 3)
base            31      90                          PASS (drc 3 of 3)
final           32      stopped after 52            none
==============  ======  ==========================  =======================

The draw of seed 32 was stopped so that the other runs could end in time.

``scripts/drc_coverage.py`` now places each window by the grid place that,
widened by 1 um, leaves out the fewest small shapes (commit 2636ab6). The
earlier way, the centre of the small shapes' span, put the 267 windows of
run 51 on 264 places, and the script failed there. The new way gives the
partitions' counts of run 50 unchanged (97, 91 and 166 windows) and fails on a
GDS of two windows merged. Its lines for the top::

    drc coverage: build/signoff/siwa_pvf-final: 267 windows, 267 new
    drc coverage: /var/cache/so/drc-siwa_pvf-final-31: 267 windows, 171 new
    drc coverage: 438 of 1334 windows (33%) in 2 draws

    drc coverage: build/signoff/siwa_pvf-base: 267 windows, 267 new
    drc coverage: /var/cache/so/drc-siwa_pvf-base-31: 267 windows, 175 new
    drc coverage: 442 of 1334 windows (33%) in 2 draws

Two thirds of each top layout's windows have not been through the deck.
