Run 20: whole sign-off run of the top, base revision, SIGNOFF PASS
==================================================================

``signoff run signoff/siwa_pvf.toml --record -j 10`` ran whole on the top's
base revision laid out in run 18 (flow of 43f8bed), on the accumulator of
run 19 and the ranker of run 17, in 60 minutes. signoff/pending was emptied
before the run (commit 5ab78db), since both of its rows, the M4.S.2 markers and
``levels``, were expected to pass. Verdict: SIGNOFF PASS, 29 checks passed,
five not applicable (frozen, antenna, rebuilt, faults, record), and the
figures written to runs/signoff.csv.

Lines from the report::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  clocks       10 of 10 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 210 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1719 s
    PASS  lvs          7 of 7 items passed, 2255 s
    PASS  drc          3 of 3 items passed, 3560 s
            note: the deck ran on 261 of the die's 1305 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS siwa_pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report.json:

- Setup slack +161.5 ps (``u_track_pipe2.data[39]`` to ``u_acc2/trk_data[2]``);
  hold slack +11.2 ps at FF (``u_event_align.trk_data[106]`` to
  ``trk_data[103]``'s scan input), +32.0 ps at SS on the track inputs, where
  run 16 read +0.9 ps. The top is timed by the partitions' Liberty views;
  flat timing (run 18) covers the paths inside them.
- Port registers at most 12.8 ps from the mean clock arrival at SS (39.0 ps
  allowed), 425 registers.
- Static drop 1.38% (VDD, at ``u_acc3``) and 1.64% (VSS, at ``u_acc1``)
  against 2.5%, with each accumulator at the 137.0 mW of run 19 and the
  ranker at the 38.5 mW of run 17; 592.0 mW in all.
- Mutants 28 of 30 and 19 of 20 in control logic.
- ``levels``: build/signoff/sector_acc-base/report.json and
  build/signoff/vertex_ranker-base/report.json both say PASS, on the same GDS
  and RTL.

The drop is lower than run 16's 1.90% and 2.24% on the same top grid, with
new accumulator views and a new top placement; the cause of the difference
was not traced. The DRC deck ran on 261 of the 1,305
windows, a different draw from run 16's since the layout changed; with the
draws of runs 19 and 18, the layout has not been through the deck in every
window.
