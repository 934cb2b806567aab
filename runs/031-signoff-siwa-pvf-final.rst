Run 31: whole sign-off run of the top, final revision, DRC markers on nested pins
=================================================================================

``signoff run signoff/siwa_pvf.toml -D revision=final --record -j 8`` ran whole
on the top's final revision of run 23 (flow of 3c09f54), over the
accumulator of run 27 and the ranker of run 28, in 42 minutes. Verdict:
SIGNOFF FAIL, 28 checks passed and ``drc`` failed on one rule. It is the first
whole run of the top's final revision.

Lines from the report::

    PASS  ir           2 of 2 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  lvs          7 of 7 items passed, 1310 s
    FAIL  drc          3 of 4 items passed, 2514 s
            fail rule/M4.W.3: 189 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (424.13, 272.45) in siwa_pvf, (423.82, 272.45) in siwa_pvf, (423.23, 272.45) in siwa_pvf and 186 more; stock blocks have none
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL siwa_pvf-final (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report.json: setup slack +117.0 ps, hold slack +16.7 ps,
606.9 mW, static drop 1.43% (VDD, at ``u_acc2``) and 1.63% (VSS, at
``u_acc1``) against 2.5%, port registers at most 17.2 ps from the mean clock
arrival (426 registers), mutants 28 of 30 and 18 of 20 in control logic, lines
100% and branches 99.7%, die 129,561 um2 against the goal of 132,940 um2, and
``levels`` passing on the final runs of both partitions.

The markers
-----------

All 189 markers lie in ``u_acc2`` (mirrored), at 418.4 to 424.3 um and 265.9 to
274.4 um, which is x = 28.5 to 34.4 um and y = 112.5 to 121.1 um in the
accumulator's own frame, over the two ambiguous lists (14.63 um wide from
x = 19.96 um). Each is the 96 nm side of a 0.312 x 0.096 um M4 shape: the
landing of a via stack of the lists' own M5 grid on one of their M4 supply
pins. The accumulator's own GDS holds the same shapes. The rule takes every M4
shape narrower than 481 nm and flags its vertical edges of 48, 96, 144 nm and
so on.

At sector_acc the sign-off command draws the memories, which have no layout,
as their LEF pins, so each landing merges with a pin 14 um long and no marker
is found. sector_acc's run 27 drew the window at x = 28.8 to 38.4 um,
y = 112.9 to 122.3 um and found no M4.W.3 marker. At the top the memories
nested in the partitions' GDS stay empty, and the landings stand alone. The
top's windows that hold the other three accumulators' lists were not in this
draw.

``scripts/check_marker_pins.py`` places the lists' and track buffers' M4 pins
through the accumulator's DEF and the top's DEF and finds all 189 markers on
those pins. It fails when one marker is moved 24 um off its pin. The row
``siwa_pvf:drc:rule/M4.W.3`` in signoff/pending gives the reason, which
begins with ``tool:``, and the check stands in for it. The top's final
revision is not signed off: a run with that row would end in SIGNOFF OPEN,
and none was made.

The mutants check left mutants 8 and 25 of the whole draw and 95 and 109 in
control logic alive, above the bars. They are listed as open in the README.

The script was removed after the pin bars of run 38 took the markers away (runs 41 and 43); it stays in the history at commit 7b43ef4.
