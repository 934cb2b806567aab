Run 17: whole sign-off run of vertex_ranker base, SIGNOFF PASS
==============================================================

``signoff run signoff/vertex_ranker.toml --record -j 8`` ran whole on the
routed base revision of the ranker, with ``patience = 3`` in the
configuration (commit c4dd099), in 130 minutes. For most of it the run had the
machine to itself; the layout runs of run 18 and three DRC draws of
sector_acc shared it for its first hour. Verdict: SIGNOFF PASS, 26 checks
passed, eight not applicable (frozen, macros, antenna, rebuilt, levels, goals,
faults, record), and the figures written to runs/signoff.csv.

The layout is the one of runs 7 and 13 (flow of 0407991). flow/power_grid.tcl
has changed since (ea3df5c), with defaults that keep the ranker's grid: the
current flow's floorplan of the ranker, made again in a scratch folder from
the same netlist, gives a DEF identical to the one the layout was built on,
and no later change touches the ranker's stages.

Lines from the report::

    PASS  lvs          7 of 7 items passed, 910 s
    PASS  rtl          5 of 5 items passed, 1004 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  drc          3 of 3 items passed, 2138 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2225 s
    PASS  routing      6 of 6 items passed, 2685 s
    PASS  exceptions   3 of 3 items passed, 7784 s
    PASS  clocks       10 of 10 items passed, 7784 s
    PASS  constrained  19 of 19 items passed, 7785 s
    PASS  sdc          20 of 20 items passed, 7786 s
    SIGNOFF PASS vertex_ranker-base: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +25.1 ps, hold slack +5.2 ps, 38.5 mW on the workload,
static drop 0.33% (VDD) and 0.34% (VSS) against 0.5%, port registers at most
7.3 ps from the mean clock arrival (39.0 ps allowed), mutants 28 of 30 and 17
of 20 in control logic, lines 100% and branches 99.69%.

The four timing audits, which time each of the ranker's ports in one session
a mode, began about 25 minutes into the run and took about 105 minutes, within
the three hours that ``patience = 3`` allows.
