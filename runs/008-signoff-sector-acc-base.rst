Run 8: sign-off run of sector_acc base
======================================

``signoff run signoff/sector_acc.toml`` ran whole on the routed base revision
of the accumulator (flow of commit f365e13, RTL of 597df5d, cases of 6af6077),
with four cores, in 36 minutes. Verdict: SIGNOFF FAIL, 26 checks passed,
``ir`` and ``record`` failed, six not applicable (frozen, antenna, rebuilt,
levels, goals, faults).

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2484 % (at most 0.5), 15.7 mV at u_ambiguous_list.u_ram1.u_mem (27.275, 111.792)
            fail drop/VSS: 2.1847 % (at most 0.5), 15.3 mV at u_ambiguous_list.u_ram1.u_mem (27.275, 111.408)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sector_acc-base
    figures: setup_slack_ns=0.030176 hold_slack_ns=0.006122 power_mw=136.94 synth_cells=31629

The drop is four and a half times the partition's share. It peaks at the
ambiguous-list memory in the north-west corner. The partition is fed only over
its 79 M6 pin shapes, and the 14 memories draw 42 mW of the block's 137 mW
(3 mW each, by the specification) through M5 straps at a 5.4 um pitch that
reach their M4 pins; the M6 straps are also cut in front of the histogram
banks. The grid over the memory rows is the cause, and a denser or wider
M5/M6 grid there is the fix to try; it stands in signoff/pending until a grid
is found that meets 0.5% with routing still clean.

The run was not made with ``--record``, so runs/signoff.csv has no row for it
and ``record`` fails; that item is pending too. The rtl check rests 4 of its
28,998 compare points (``u_weight.s1_cross[6..9]``) on 20,000 random cycles, as
its note says; the others are proved. DRC ran on 42 of the die's 208 windows,
and 16,635 markers in 12 rules that stock blocks break too were not judged.
