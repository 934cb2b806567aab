Run 26: why the top's static drop fell between runs 16 and 20
==============================================================

Run 16 (commit 0bac6cb) read a static drop of 1.90% (VDD) and 2.24% (VSS) at
the top's base revision, and run 20 (commit 6ee02ac) read 1.38% and 1.64% on
the same top grid, with the same partition powers. The two commits differ in
the accumulator's power grid (M5 keep-outs in front of the histogram banks,
5223aae) and in the top's clock balance (43f8bed). This run rebuilt both
commits and swapped their inputs in the sign-off command's ``ir`` check. At
equal partition loads the two commits give the same drop, 1.38% and 1.64%, so
neither change moved it, and run 16's figure could not be reproduced.

What was run
------------

Each commit was checked out in a scratch worktree with its own build folder,
and sector_acc, vertex_ranker and the top (after ``make abstracts``) were laid
out to GDS in the base revision, one thread each. The rebuilt top of 6ee02ac
matches run 18 (5,577 cells, 785.4 um2). The rebuilt top of 0bac6cb has 5,085
cells and 746.4 um2, where run 16 read 5,012 cells and 742.3 um2, so it is
close to run 16's layout but not the same one. Both tops have the same
partition placements and the same special nets, line for line, and
signoff/siwa_pvf.power.toml is unchanged between the commits (274 VDD and 272
VSS feed points, all used in every run below).

``signoff run signoff/siwa_pvf.toml --only ir`` found no usable run of the
partitions in a scratch build. Reports of ``--only power`` and ``--only ir``
runs at the partitions, placed under build/signoff/, were not taken, and the
check loaded every partition with 0 mW and passed with no note about it. The
partitions were therefore loaded by a scratch configuration that includes
signoff/siwa_pvf.toml and sets ``macro_mw`` in its ``[power]`` table. The
values are those of ``--only power`` runs on the rebuilt partitions of
0bac6cb (137.092 mW for sector_acc, 38.513 mW for vertex_ranker). The
accumulator of 6ee02ac reads 136.97 mW, so the same values serve both
commits. The partitions' own ``ir`` reads 0.429% (VDD) and 0.433% (VSS) at
both commits.

Results
-------

=================  ======================  =================  ========  ========
Top layout         Accumulator abstract    Partition load     VDD       VSS
=================  ======================  =================  ========  ========
0bac6cb            0bac6cb                 none (0 mW)        0.541%    0.472%
6ee02ac            6ee02ac                 none (0 mW)        0.535%    1.102%
0bac6cb            0bac6cb                 137.092 / 38.513   1.377%    1.638%
6ee02ac            6ee02ac                 137.092 / 38.513   1.378%    1.638%
6ee02ac            0bac6cb                 137.092 / 38.513   1.378%    1.638%
0bac6cb            6ee02ac                 137.092 / 38.513   1.378%    1.638%
0bac6cb            0bac6cb                 188.9 / 53.07      1.897%    2.256%
=================  ======================  =================  ========  ========

The load column gives the mW of each accumulator and of the ranker. For
comparison, run 16 read 1.90% and 2.24%, and run 20 read 1.38% and 1.64%.

Lines from the reports::

    0bac6cb  1.3774 % (at most 2.5), 9.64 mV at u_acc3 (356.813, 110.97)
             1.6376 % (at most 2.5), 11.5 mV at u_acc1 (92.533, 244.506)
    6ee02ac  1.3777 % (at most 2.5), 9.64 mV at u_acc3 (356.818, 110.97)
             1.6376 % (at most 2.5), 11.5 mV at u_acc1 (92.533, 244.506)
    scaled   1.8974 % (at most 2.5), 13.3 mV at u_acc3 (356.813, 110.97)
             2.2563 % (at most 2.5), 15.8 mV at u_acc1 (92.533, 244.506)

Abstracts and pins
------------------

The accumulator abstracts of the two commits have the same supply pins, 149
M6 shapes a rail, from 8.02 um to 148.55 um long, with 32 shapes of a rail
longer than 100 um. Only 26 VDD shapes differ. These are the strap pieces that
begin just east of two banks' pin strips (x = 80.89 um and 129.47 um), which
end 42 nm and 66 nm shorter at 6ee02ac. The VSS pins are identical. The
ranker's abstract is the same file at both commits (47 M6 shapes a rail, each
130.63 um).

Both worst nodes lie at these short pieces. In the accumulator's own
coordinates u_acc3's VDD node is at (91.4, 91.5) and u_acc1's VSS node is at
(91.4, 91.1), at the east ends of the M6 pieces that run from x = 80.89 um to
91.6 um on both rails. At the top each of the 13 VDD pieces of u_acc3 there
reaches the grid through one via to a single M7 strap (x = 364.88 um), and
these vias carry 12.5 mA together at both commits. Each accumulator takes
about 200 mA through its 617 or 630 M6-to-M7 vias on VDD, and the via count,
the total and the largest via current agree between the commits to within
0.003 mA. The 42 to 66 nm that the keep-outs took off two columns of pieces
do not change that path.

Cause
-----

With equal partition loads the drop does not depend on the commit. The top's
placement and clock balance, the accumulator's abstract and the feed points
all leave it at 1.38% and 1.64%, which is also run 11's estimate for this grid
(1.37% and 1.64%). Run 16's 1.90% and 2.24% are reproduced at the same worst
nodes only when every partition is loaded about 1.38 times more heavily (188.9
and 53.07 mW). The drop is linear in the load, and one factor fits VDD
exactly and VSS to within 0.02 points, so run 16's check most likely applied
about 1.37 times the partition current that today's command applies for 137.1
and 38.5 mW. What it loaded was not recorded, and its report folder
has since been emptied by later runs. Whether the cause is the partition
reports that run 16 found under build/signoff or the sign-off command itself
(the scratch runs used version 1.6d) therefore stays open. The record of run
16 states the partition powers from the partitions' own runs, not from the
top's ``ir`` log.

The top's clock change of 43f8bed shows only where the partitions are not
loaded. The clock root buffers of 6ee02ac (``clkbuf_0_clk_root2548`` and
``clkbuf_3_0_0_clk_root2548`` near (223, 17) um in the south strip) give a
VSS hot spot of 7.7 mV alone and 8.6 mV with the partitions loaded. That is
below u_acc1's 11.5 mV, so it does not set the rail's figure.

Not run or unexplained
----------------------

Run 16's own layout and its ``ir`` log were not available, so the rebuild of
0bac6cb stands in for it (73 more top cells than run 16). The command's
default lookup of the partitions' own power was not exercised, since it
appears to need a whole run at each partition (the ranker's takes about two
hours). A ``--only ir`` run of the ranker was started for that test and
stopped. The only trace of the abstract in the swaps is the VDD worst node,
which moves 5 nm with it (x = 356.813 um with the abstract of 0bac6cb,
356.818 um with that of 6ee02ac) and changes the figure by 0.0003 points.
