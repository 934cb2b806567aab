Run 36: whole sign-off run of the top, base revision, on the sized outlines
===========================================================================

``signoff run signoff/siwa_pvf.toml -D revision=base --record -j 10`` ran whole
on the top's base revision of run 23 (flow of 3c09f54), over the accumulator
of run 34 and the ranker of run 33, with the row ``siwa_pvf:drc:rule/M4.W.3``
in signoff/pending, in 38 minutes. Verdict: SIGNOFF FAIL, 27 checks passed,
``electrical`` failed and ``drc`` is open by the pending row.

Lines from the report::

    FAIL  electrical   7 of 13 items passed, 38 s
            fail slew/func/SS: 1 pins over; worst rebuffer2339/A 0.3296 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst rebuffer2339/A 0.3201 ns (at most 0.32)
    OPEN  drc          3 of 4 items passed, 1850 s
            fail rule/M4.W.3: 189 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (424.13, 272.45) in siwa_pvf, ...
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL siwa_pvf-base (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report.json: setup slack +142.5 ps, hold slack +14.5 ps,
593.5 mW, static drop 1.42% (VDD) and 1.61% (VSS), port registers at most
8.9 ps from the mean clock arrival, mutants 28 of 30 and 19 of 20 in control
logic, and ``levels`` passing on runs 33 and 34.

The slew miss is at the input of one repair buffer of the top,
``rebuffer2339``, 9.6 ps over the 0.32 ns limit at SS and 0.1 ps at FF, in
both modes. The net that drives it was not looked at before the session ended,
and no fix was tried. The drc markers are the same 189 as run 31's, in the
same windows, on the ambiguous lists' pins inside ``u_acc2``.
