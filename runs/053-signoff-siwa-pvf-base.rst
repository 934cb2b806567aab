Run 53: whole sign-off run of the top's base revision on the layout of run 45
=============================================================================

``signoff run signoff/siwa_pvf.toml -D revision=base --record -j 8`` ran whole
on the top's base revision of run 45 (flow of 84f19fd), over the accumulator
of run 47 and the ranker of run 52, with an empty ``signoff/pending``, in 72
minutes, while a DRC draw of the top's final revision and a CI clone ran
beside it. Verdict: **SIGNOFF PASS**, 29 checks passed. With it every level
of both revisions has a whole run ending in SIGNOFF PASS on the layouts of
run 45: runs 46, 47, 48, 51, 52 and 53.

Lines from the report::

    PASS  clocks       10 of 10 items passed, 160 s
    PASS  ir           2 of 2 items passed, 1011 s
    PASS  mutants      2 of 2 items passed, 1566 s
            note: survivor 8 (all): rtl/acc_sum_readout.v:70: u_acc1.u_sum_readout.sum_last stuck at 0
            note: survivor 25 (all): rtl/siwa_clock_gate.v:10: u_acc1.u_assoc_gate.enable stuck at 1 at pin ENA of u_acc1.u_assoc_gate.u_icg
    PASS  lvs          7 of 7 items passed, 2488 s
    PASS  drc          3 of 3 items passed, 4301 s
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS siwa_pvf-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==========================================
Figure                              Run 53
==================================  ==========================================
Setup slack, SS                     +96.4 ps
Hold slack                          +18.3 ps (FF)
Power                               593.5 mW
Static drop, VDD / VSS              1.4216 / 1.613%
Port registers from the mean        23.3 ps at FF (limit 38.985 ps), ``rst_n`` register
Mutants, all / control              28 of 30 (1 proved equivalent), 20 of 20
Coverage, lines / branches          100% / 99.70%
Cells of all levels                 215,332
DRC windows drawn                   267 of 1,334
``levels``                          PASS on runs 47 and 52
==================================  ==========================================

``runs/signoff.csv`` was renewed for the top's base revision. Its rows were
those of run 36 on the layout of run 23 (setup +142.5 ps, hold +14.5 ps,
593.47 mW); the base layout of run 45 has the top's post-route steps added
since run 23 (long-hop buffers, the wide-wire rule and the north register
delay), with setup at +96.4 ps, hold at +18.3 ps, power at 593.53 mW
and wire length at 156,952 um (153,883 um in run 36).
Setup, hold and the port registers equal run 49's figures for these checks
on the same layout. The survivors 8 and 25 are those of the final revision
(run 51), which run 37 shows cannot change an output.
