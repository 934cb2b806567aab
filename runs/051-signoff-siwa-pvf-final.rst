Run 51: whole sign-off run of the top's final revision on the layout of run 45
==============================================================================

``signoff run signoff/siwa_pvf.toml -D revision=final --record -j 8`` ran whole
on the top's final revision of run 45 (flow of 84f19fd), over the
accumulator of run 46 and the ranker of run 48, with an empty
``signoff/pending``, in 82 minutes, while CI ran beside it. Verdict:
**SIGNOFF PASS**, 29 checks passed.

Lines from the report::

    PASS  clocks       10 of 10 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 1934 s
            note: survivor 8 (all): rtl/acc_sum_readout.v:70: u_acc1.u_sum_readout.sum_last stuck at 0
            note: survivor 25 (all): rtl/siwa_clock_gate.v:10: u_acc1.u_assoc_gate.enable stuck at 1 at pin ENA of u_acc1.u_assoc_gate.u_icg
    PASS  drc          3 of 3 items passed, 4912 s
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS siwa_pvf-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==========================================
Figure                              Run 51
==================================  ==========================================
Setup slack, SS                     +147.8 ps
Hold slack                          +17.5 ps
Power                               606.6 mW
Static drop, VDD / VSS              1.4346 / 1.6277%
Port registers from the mean        14.2 ps (limit 38.985 ps), ``bx0`` register
Clock skew of the top's registers   19.8 ps
Mutants, all / control              28 of 30 (1 proved equivalent), 20 of 20
Coverage, lines / branches          100% / 99.705%
Cells of all levels                 259,939
DRC windows drawn                   267 of 1,334
``levels``                          PASS on runs 46 and 48
==================================  ==========================================

Against run 43 on the layout of run 42, setup moved from +145.7 to +147.8 ps,
power from 606.586 to 606.592 mW and cell area from 865.7 to 866.1 um2, and
the port registers' largest offset from 38.86 to 14.17 ps. The survivors 8
and 25 are those of runs 31 and 41, which run 37 shows cannot change an
output.

After this run the ranker's base revision was started whole and stopped
after a minute: at this machine's 140 minutes for the final revision, it and
the top's base revision after it could not end within the session.
