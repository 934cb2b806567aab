Run 3: every level placed on its floorplan
==========================================

Every level of both revisions was synthesized, floorplanned, scan-swapped and
placed (partitions at commit 18d19d7 with the RTL of 8424b79, the top at
2b7c043 on the partitions' placed abstracts). The figures are in the run table.
No level has a setup miss at the slow corner with OCV, the SRAM derate and the
uncertainty. The nearest paths are in the ranker's reassignment:
``u_reassign.g_key[2].u_key.part2`` to ``high[29]`` (26 cells, +24.1 ps) and
``u_reassign.weight_copy1[*][0]`` (24 to 26 cells, +24.3 ps), and in the
accumulator's per-candidate sums (``g_sum[24].weight_step[0]`` to
``weight_sum[22]``, 24 cells, +55.3 ps).

The outlines were derived again from the final revision's synthesized area. The
plan's 15% allowance for scan, clock tree and repair was too small: the scan
swap alone adds 13% to the accumulator, in which 28% of the cells are flops, and
placement reached +18%. With 25%, the cores are 148.6 x 120.2 um (sector_acc, 62%)
and 130.6 x 254.1 um (vertex_ranker, 60%), and the die is 449.3 x 285.4 um.

Two early fixes at the top came from the placed timing. The placer pulled
acc2's association registers into the north rows, which gave -37.5 ps on
``asc2_data[30]``, so the north rows are cut to the middle third. A repair
buffer detoured one net between partitions through the south strip (-197 ps), so
the 1,664 nets that join two partitions across a channel are set don't-touch,
and no repair buffer is placed on them.

The floorplan check (``make check``) and the constraint check
(``make constraints``) pass on all six placed levels, and the sign-off early
check passes on the placed sector_acc (lock, placement taps, sdc, constrained,
exceptions). Not checked: hold repair, clock trees and routing.
