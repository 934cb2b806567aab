Run 49: the top's clocks, slack and electrical checks with the north register delay
===================================================================================

``signoff run signoff/siwa_pvf.toml -D revision=R --only clocks,slack,electrical
--out FOLDER -j 4`` ran on the top's layouts of run 45 (flow of 84f19fd) in
each revision, each in a folder of its own, about 2.5 minutes each. All three
checks pass in both revisions (SIGNOFF PARTIAL, since the other checks were
left out).

Lines from the reports::

    final  port_skew/func/SS/core_clk 0.014172 ns (at most 0.038985), u_config_decode.bx0_q$_DFF_P_/CLK at 0.5035, mean 0.5176; 0 of 427 port registers over
    final  slew/func/SS 0 pins over; worst rebuffer421/A 0.2599 ns (at most 0.32)
    final  setup/func/SS 0.14783 ns (at least 0), bx0 to u_config_decode.bx0_q$_DFF_P_/D
    final  hold/func/FF 0.017507 ns (at least 0), u_track_pipe2.data[67]$_DFF_P_/QN to u_config_pipe2.data[3]$_DFF_P_/SI
    base   port_skew/func/FF/core_clk 0.023293 ns (at most 0.038985), u_reset_pipe.pin_rst_n_q$_DFF_P_/CLK at 0.3235, mean 0.3002; 0 of 425 port registers over
    base   slew/func/SS 0 pins over; worst rebuffer1785/A 0.2313 ns (at most 0.32)
    base   setup/func/SS 0.096394 ns (at least 0), u_stream_in1.word_type[0]$_DFF_P_/QN to u_event_align.next_tag[6]$_DFFE_PP_/D
    base   hold/func/FF 0.018317 ns (at least 0), u_asc_out2.data[16]$_DFF_P_/QN to u_event_align.trk_data[129]$_DFF_P_/SI

In the final revision the ``bx0`` register, 38.9 ps early in run 43, is now
14.2 ps early at SS, the largest offset of the 427 port registers. In the base
revision the largest is the ``rst_n`` register, 23.3 ps late at FF: the buffer
that brought it from 22.9 ps to 16.1 ps off the mean in the flow's figures at
the worse corner (run 45) leaves it later than the mean at FF in sign-off's.
Both are within the 39 ps bound with 15 ps to spare or more.

The top's base revision has no whole run on these layouts (see the README);
this run is no sign-off of it.
