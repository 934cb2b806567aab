Run 45: every layout built again, with the north register delay at the top
==========================================================================

The machine that held runs 38 to 44 was replaced, and the build folder with
it. Every level and revision was laid out again from the committed files at
commit 84f19fd, four threads a layout, with ``make gds LEVEL=L REV=R
THREADS=4`` for the partitions and ``make abstracts`` then ``make gds`` for
the top.

The partitions' flow files have not changed since run 38 (accumulator) and
run 23 (ranker), and the layouts came out the same: every figure of the
stage report (cells, hold buffers, SLVT cells, areas, slack, overflow) equals
the rows of runs 38 and 23.

The top's post-route step has the north register delay of commit 84f19fd
(run 43). Its log::

    base:  u_reset_pipe.pin_rst_n_q$_DFF_P_ delayed by a buffer, 16.1 ps from the mean at the worse corner, was 22.9
           u_config_decode.bx0_q$_DFF_P_ delayed by a buffer, 15.3 ps from the mean at the worse corner, was 24.3
    final: u_reset_pipe.pin_rst_n_q$_DFF_P_ delayed by a buffer, 11.6 ps from the mean at the worse corner, was 35.8
           u_config_decode.bx0_q$_DFF_P_ delayed by a buffer, 12.2 ps from the mean at the worse corner, was 36.5

The finish report's boundary table then has the top's registers at SS
between 468.1 and 487.5 ps around a mean of 479.8 ps (base) and between
500.6 and 517.1 ps around 510.7 ps (final); run 42's final had its earliest
at 476.3 ps. Slack is unchanged from run 42: setup +86.9 / +147.0 ps and hold
+19.5 / +17.9 ps (base / final), router violations 0, global route overflow
0. The two buffers add 5 and 4 cells (6,511 and 6,564) with the cells of the
wide-wire reroute.

Flat timing (``make flat_timing REV=R``) of both revisions on these layouts:
setup +23.2 / +15.3 ps and hold +7.8 / +8.0 ps (base / final), no negative
slack, the same as run 38.

The routed pictures of the top in doc/images are from these layouts.
