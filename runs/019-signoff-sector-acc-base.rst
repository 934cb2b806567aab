Run 19: whole sign-off run of sector_acc base on the new bank columns
=====================================================================

``signoff run signoff/sector_acc.toml --record -j 6`` ran whole on the base
revision laid out in run 18 (flow of 5223aae), beside a CI run of commit
6ee02ac, in 24 minutes. Verdict: SIGNOFF PASS, 27 checks passed, seven not
applicable (frozen, antenna, rebuilt, levels, goals, faults, record), and the
figures written to runs/signoff.csv.

Lines from the report (the item figures after them are from its report.json)::

    PASS  slack        36 of 36 items passed, 368 s
    PASS  clocks       10 of 10 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1376 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1408 s
    PASS  ir           2 of 2 items passed, 1427 s
    SIGNOFF PASS sector_acc-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Static drop 0.429% (VDD) and 0.433% (VSS) against 0.5%, at
``u_ambiguous_list.u_ram1.u_mem``; worst setup path ``trk_data_q[23]`` to
``u_weight.s1_cross[12]``; mutants 30 of 30 and 20 of 20 in control logic.

Figures: setup slack +31.2 ps, hold slack +6.5 ps, 137.0 mW on the workload,
port registers at most 7.6 ps from the mean clock arrival (39.0 ps allowed),
lines 100% and branches 99.66%.

Before the run, three draws of the DRC deck on other windows of the same GDS
(``signoff run signoff/sector_acc.toml --only drc --seed 21``, 22 and 23, each
42 windows, out of the record) passed as well. Together with the whole run
they cover at most 168 of the 208 windows, since draws can overlap; the rest
of the layout has not been through the deck at this level. The top's run
(run 20) draws the accumulators again inside its own windows.
