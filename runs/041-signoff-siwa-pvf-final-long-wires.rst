Runs 41 and 42: the top's final revision with the pin bars, and wide long wires
===============================================================================

``signoff run signoff/siwa_pvf.toml -D revision=final --record -j 8`` ran whole
on the top's final revision of run 38 (flow of 0e0f297), over the
accumulator of run 39 and the ranker of run 28, with an empty
``signoff/pending`` and the bench cases of commit ed1cca6 (run 37), in 37
minutes. Verdict: SIGNOFF FAIL, 28 checks passed and ``electrical``
failed.

Lines from the report::

    FAIL  electrical   7 of 13 items passed, 39 s
            fail slew/func/SS: 1 pins over; worst load_slew2556/A 0.3303 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst load_slew2556/A 0.3207 ns (at most 0.32)
    PASS  mutants      2 of 2 items passed, 1166 s
            note: survivor 8 (all): rtl/acc_sum_readout.v:70: u_acc1.u_sum_readout.sum_last stuck at 0
            note: survivor 25 (all): rtl/siwa_clock_gate.v:10: u_acc1.u_assoc_gate.enable stuck at 1 at pin ENA of u_acc1.u_assoc_gate.u_icg
    PASS  drc          3 of 3 items passed, 2218 s
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s

The drc check passes in the same 267 windows in which run 31 found the 189
M4.W.3 markers, so the pin bars of run 38 remove them. The mutants check
catches 95 and 109 with run 37's eighth ``reassign`` event, and leaves 8 and
25, which run 37 shows cannot change an output. Setup slack is +157.8 ps,
hold slack +17.5 ps and power 606.6 mW.

Cause of the slew miss
----------------------

``load_slew2556`` is the north end of the same channel scan net as run 36's
miss, 262 um on one M5 track, whose driver run 38 had sized to a BUFx24.
The driver made no difference to sign-off's figure (0.3296 ns before, 0.3303
ns after). Read with sign-off's parasitics (``parasitics/SS.spef``), the
flow's timer gives the same 330.3 ps, so the two timers agree and the
extractions differ. The flow's extraction splits the net into 102 resistors
with 34.1 fF to ground. Sign-off's has 5 resistors, one of them 4,865 ohm for
the whole straight run, with 12.8 fF to ground and 21.5 fF of coupling at its
nodes. With most of the load behind one resistor, the far end's slew follows
that resistor's time constant and no driver can shorten it. The 16% of extra
capacitance that run 38 named was not the cause.

Fix
---

No buffer can stand in the channel, so the top's post-route step now gives
every net that spans over 200 um a non-default rule of wide wires (M3 0.09 um,
M4 and M5 0.12 um, M6 and M7 0.16 um, widths of the layers' width tables) and
routes it again (``flow/siwa_pvf/post_route.tcl``, commit c7194ce). That is 33
nets in the base revision and 30 in the final one. A first try that left M3 at
its own width saw one such net routed 259 um on M3 in the base revision,
where sign-off read 0.3966 ns, so M3 is widened too. The router leaves 0
violations and 0 unrouted nets in both revisions, and flow timing is
unchanged (setup +86.9 / +147.0 ps, hold +19.5 / +17.9 ps, base / final; flat
timing +23.2 / +7.8 ps and +15.3 / +8.0 ps).

Run 42 is ``signoff run ... --only electrical`` of each revision on the new
layouts, each with its own ``--out``:

==========  ===============================  ====================
Revision    Worst slew, SS                   Verdict
==========  ===============================  ====================
base        ``rebuffer409/A`` 0.2657 ns      electrical PASS
final       ``rebuffer421/A`` 0.2684 ns      electrical PASS
==========  ===============================  ====================
