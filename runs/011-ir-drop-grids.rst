Run 11: grids for the static drop of sector_acc and the top
===========================================================

Runs 8 and 9 left the drop at 2.25% (VDD) and 2.18% (VSS) in sector_acc against
its 0.5%, and at 5.24% and 3.58% at the top against its 2.5%. The grid of run 10
(M5 at 1.8 um, M6 at 2.7 um) was taken through the flow and given to the sign-off
command's ``ir`` check alone (``--only ir``): 0.90% and 0.92%, not the 0.36% that
run 10 had estimated.

Cause
-----

The estimate of run 10 came from the layout tool's own grid analyzer. On the top
of run 9 that analyzer reads 2.71% where the sign-off command reads 5.24%. The
estimates below therefore run in OpenROAD's analyzer, the one the sign-off
command runs, on the floorplan's DEF with the same layer resistances, the
memories at their sign-off power (6.585 mW for a track buffer or an ambiguous
list, 10.03 mW for a histogram bank) and each partition at its own run's power
(136.9 mW for an accumulator, 38.5 mW for the ranker). On the committed layouts
of runs 8 and 9 and on the grid of run 10 it gives the sign-off figures to
0.01%: 5.24% and 3.58% at the top, 0.90% and 0.92% in the partition.

The current files of the sign-off command show how it loads a macro: the
macro's current enters at the middle of each of its supply pin shapes, shared
between the shapes. Inside sector_acc an ambiguous list (14.6 um wide, 6 um
tall) has nine M4 pins a rail, 0.096 um wide, so each takes 1.05 mA at its
middle and carries it along the pin to the nearest M5 strap of its rail, at
about 5 ohm/um. At the top each partition's M6 pins are its loads: the current
of all 47 ranker pins enters on the ranker's centre line, and every
accumulator's pin pieces on theirs, so the top grid must carry it sideways from
a few M7 straps, and the M8 straps of each rail stood 20 um apart.

Fix
---

.. csv-table::
   :header: "Grid", "Estimate VDD / VSS", "Level"

   "M5 1.8 um, M6 2.7 um (run 10; sign-off ir gave the same)", "0.90% / 0.92%", "sector_acc"
   "plus M5 pairs 0.12 um wide every 0.9 um, centred on each ambiguous list", "0.74% / 0.74%", "sector_acc"
   "plus M5 pairs 0.312 um wide every 1.8 um, centred", "0.55% / 0.56%", "sector_acc"
   "plus M5 pairs 0.312 um wide every 0.9 um, centred", "0.43% / 0.43%", "sector_acc"
   "Top of run 9 with the new accumulator pins", "4.43% / 2.74%", "siwa_pvf"
   "M8 1.5 um wide every 5 um", "1.37% / 1.64%", "siwa_pvf"
   "M8 1.6 um wide every 5 um, and M7 pairs centred on each partition", "0.93% / 1.14%", "siwa_pvf"

The flow takes the fourth accumulator grid: flow/power_grid.tcl builds a macro
grid of its own for each memory named in ``centred_macros`` (sector_acc names
the ambiguous lists), with wide M5 pairs every 0.9 um and one pair on the
memory's middle. At the top it takes the denser M8 grid alone, since M8 carries
no signal and the estimate leaves 0.9 points of margin (1.5 um straps with 1 um
between them, since the router found the first try of 1.6 um straps 0.9 um apart
under the spacing of wide M8); the centred M7 pairs
would double the M7 straps over the partitions, where the top routes. The M9
straps and their feed points are unchanged, so signoff/siwa_pvf.power.toml
stands.

Not checked here: the drop with the top's own cells loaded (5 mW in all, left
out of the estimate) and the sign-off figures of the new grids, which come with
the next whole runs.
