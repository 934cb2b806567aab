Run 34: whole sign-off run of sector_acc base on the sized outline, SIGNOFF PASS
================================================================================

``signoff run signoff/sector_acc.toml -D revision=base --record -j 8`` ran whole
on the accumulator's base revision of run 23 (flow of 3c09f54) with the bench
cases of a1d2542, in 16 minutes. Verdict: SIGNOFF PASS, 28 checks passed, six
not applicable (frozen, antenna, rebuilt, levels, faults, record), and the
figures written to runs/signoff.csv.

Figures from its report.json: setup slack +24.4 ps (the flow read +17.0 ps),
hold slack +8.3 ps, 137.1 mW on the workload, static drop 0.429% (VDD) and
0.433% (VSS) at the upper ambiguous list's pins, port registers at most
11.3 ps from the mean clock arrival, mutants 30 of 30 and 20 of 20 in control
logic, lines 100% and branches 99.66%, and a die of 18,784 um2 against the goal
of 18,790 um2. The DRC deck ran on 42 of the 208 windows.
