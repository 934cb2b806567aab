Run 14: the ranker's timing audits with more patience
=====================================================

Run 13 ended ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of
vertex_ranker base in an error. The command's timing audit, one session per
mode at the slow corner, had not finished after the default hour.
``patience = 3`` now stands in signoff/vertex_ranker.toml and
signoff/siwa_pvf.toml, and the four checks were started alone on the same
layout::

    signoff run signoff/vertex_ranker.toml --only clocks,sdc,constrained,exceptions --out build/signoff_ranker_audit -j 2

The run shared the machine with the whole runs 15 and 16, a CI run and three
DRC draws, so it went slowly. The functional mode's audit finished after about
2 hours 20 minutes. The shift mode's audit had passed 737 of the ranker's
1,628 audited ports 30 minutes after it began, and it was still running when
this record was written. The run reports the four checks only when both modes
end, so none of them has a verdict yet, and signoff/pending keeps the top's
``levels`` open.

A whole run of the ranker with this patience would take about three hours on
a free machine. It has not been made.
