Run 16: whole sign-off run of the top, base revision
====================================================

The top was laid out again on the grids of run 11 (commit ea3df5c). A first
whole run on that layout was stopped after its early checks found two new
faults:

============================  ==============================================
Check                         Fault
============================  ==============================================
``clocks`` (port_skew)        the ``rst_n`` and ``bx0`` pin registers 78 ps
                              after the mean clock arrival at SS, against
                              39 ps
``electrical`` (slew)         ``u_acc2/scan_in[1]`` 324 ps and ``scan_in[0]``
                              at SS, against 318 ps
============================  ==============================================

The north pin registers were fed over a short chain from the south strip, so
the trimming of run 9's flow did not act, and the new grid's placement left
the long wire to the north rows in their path. The scan hops from the ranker's
south edge to ``u_acc2`` ran about 290 um with no cell on them. Commit 0bac6cb
adds two edits on the extracted wires (``flow/siwa_pvf/post_route.tcl``): each
north register moves to the clock net within 80 um whose driver arrives
closest to the mean (both now +17.8 ps at SS), and every net that a partition
drives over more than 200 um gets a buffer next to the driving pin (16 scan
hops). The layout routes with no violation, setup +105.4 ps and hold +11.4 ps
in the flow.

``signoff run signoff/siwa_pvf.toml --record -j 12`` then ran whole on it, in
76 minutes. Verdict: SIGNOFF FAIL, 27 checks passed, ``drc`` failed,
``levels`` open (listed in signoff/pending), and figures written to
runs/signoff.csv.

Lines from the report::

    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  clocks       10 of 10 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 355 s
    PASS  ir           2 of 2 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 2310 s
    PASS  lvs          7 of 7 items passed, 3129 s
    FAIL  drc          3 of 4 items passed, 4542 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (367.71, 137.81) in siwa_pvf, (367.67, 137.81) in siwa_pvf, (367.71, 138.58) in siwa_pvf and 17 more; stock blocks have none
    OPEN  levels       1 of 2 items passed, 0 s
    figures: setup_slack_ns=0.12608 hold_slack_ns=0.000877 power_mw=592.09 cell_area_um2=742.3

The static drop is 1.90% (VDD) and 2.24% (VSS) against the top's 2.5%, with
each accumulator at the 137.1 mW of run 15 and the ranker at the 38.5 mW of
run 13. The estimate of run 11 had read 1.37% and 1.64% for the same grid; the
sign-off figure includes the top's own cells and was taken on the routed
layout, and the gap was not traced further.

The DRC markers lie inside the accumulators. In each one's own coordinates
they sit at x = 80.54 to 80.58 um, y = 102 to 119 um, at the left edge of
histogram bank 2 (placed at x = 80.518 um), on the bank's M4 supply pins, 0.768 um
apart. An M5 supply strap of the 1.8 um grid of run 11 runs at x = 80.58 um,
across the ends of those pins, so the gap is most likely between its M4 via
landings and the next M4 shape; the shapes were not opened in a layout viewer.
Only bank 2 meets a strap there. sector_acc's
own run 15 ran the deck on 42 of its 208 windows and did not draw that one;
the top's run drew 261 of 1,305 windows and found the markers in three of
them (``u_acc1``, ``u_acc2`` and ``u_acc3``). Three more draws of 42 windows
at sector_acc (``--only drc``, seeds 11 to 13) passed, as did one more draw
of 73 of the ranker's 364 windows (seed 11), so it is not settled
whether the markers are in the accumulator's own GDS, in windows none of the
draws took, or arise where the top merges it; that was not traced. The fix to
try is to keep the M5 straps off the first 0.3 um of each bank's pin column, as
the M6 straps already are, and run the accumulator and the top again. It was
not made in this run.

The sign-off hold slack of the top is +0.9 ps at FF, from the input port
``trk0_data[88]`` to its pin register ``u_stream_in0.word_fields[31]``, where
the flow reads +11.4 ps; the input's minimum delay of 0 ps and the pin
register's clock arrival leave little, and the difference to the flow was not
traced. ``levels`` stays open because
the ranker's own whole run (run 13) is FAIL.
