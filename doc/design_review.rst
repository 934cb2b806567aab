Siwa-PVF design review
======================

The plan was reviewed before any design work. The reviewers had no part in
the plan and were given only the statement of work and the plan. They worked
concrete cases through it step by step and recomputed its budgets, and they
reported only faults that they could show, each with a failing case. A second
review then read the corrected plan in the same way. The plan was changed as
the fix column says, and the plan (``doc/plan.rst``) and the interface
specification (``doc/interface.rst``) state the result.

Rows 1 to 12 come from the first review and rows 13 to 17 from the second.
Testbench runs are named ``test=NAME``, and every one of them passes in both
revisions. Flow checks are named by what they run, and the run records in
``runs/`` give their results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A reset comes while an event fills histogram set A. Nothing clears the
       banks, so the first event after reset adds to the old partial sums,
       or to random data after power-up or scan shift, and its peaks differ
       from the model.
     - serious
     - After every reset all eight banks are written with zero through their
       write ports (128 cycles), and no word is accepted before edge R + 140.
     - ``test=reset`` (reset in mid-event, a header at R + 139 and at
       R + 140), and the four-state simulation in which no control output is
       unknown after reset.
   * - 2
     - Candidates at bins 400 and 406 with a window of 4. One track-buffer
       word holds tracks in bins 402 and 403, both ambiguous, so two list
       entries arise in one cycle. The single-port list takes one, and the
       other track is never reassigned.
     - serious
     - A write queue of 32 entries sits in front of each ambiguous list, so
       the read-back never stalls.
     - ``test=ambiguous`` (every track of a stream ambiguous, past 64
       entries, and the 400 and 406 pair).
   * - 3
     - A full event whose last word ends its slot, then an event of 64
       ambiguous tracks per stream early in the next slot. If the second
       event waits for the ranker's candidate sums until the first event's
       last vertex word, its latency is 874 cycles against 832.
     - serious
     - The ranker keeps two copies, by event parity, of the candidate sums
       and of the first sort's ranks. This pair measures 698 cycles (runs 2
       and 57). The worst case for latency is a full event whose last word
       ends its slot followed at the next edge by an event without tracks,
       which measures 763 cycles (run 57; plan, section The worst case).
     - ``test=latency`` on exactly this pair and on the worst case, and this
       pair inside ``test=workload``.
   * - 4
     - Stream 2 has no track in an event. With ``last`` only on track words,
       stream 2 never closes the event, its next event merges into it, and
       every later event is out of step. A reset in mid-event leaves one
       stream's tail as its first event, with the same result.
     - serious
     - Every event on every stream begins with a header word that carries a
       tag, and an empty stream sends the header alone with ``last``. The
       ranker combines only equal tags, and after reset the top discards the
       events that began before the clear ended.
     - ``test=empty`` (one empty stream, a wholly empty crossing) and
       ``test=reset`` (reset with one stream mid-event).
   * - 5
     - The cores were sized from the base revision's cells. A 160 x 112 um
       accumulator holds the final revision at 64.7% before layout growth
       and 68 to 75% after it, against 62%.
     - serious
     - The cores were first sized from the final revision's synthesized area
       with 25% for scan, clock tree and repair, and are now sized from the
       final revision's routed content: 151.416 x 120.15 um and
       129.546 x 254.07 um, in a die of 453.978 x 285.39 um.
     - Placement and routing of the final revision on the outlines, with the
       floorplan check and the routed utilization check
       (``make check_routed``, 0.5 points either side of the target). The final
       revision routed at 62.04% and 59.99% (run 23).
   * - 6
     - ``bx0`` at cycle 1,000 falls between stream 0's header of an event
       (995) and stream 3's (1,010), so the event runs with two sets of
       settings. A packet that spans ``bx0`` leaves a half-written set active
       for an orbit.
     - moderate
     - The top tags each event once, at its first header on any stream. A
       packet is written to the staged set only at its ``end`` word.
     - ``test=config`` (``bx0`` before, between and after the headers, and
       inside a packet).
   * - 7
     - Candidates at bins 400 and 404 and a track at 402, equally near both,
       so the choice can flip their first-sort order. A track can also lie
       inside three windows, while an entry holds two candidates.
     - moderate
     - Equal distances go to the lower candidate index. A track inside
       several windows is listed with its two nearest candidates, ties the
       same way.
     - ``test=reassign`` (equidistant tracks, a track inside three windows).
   * - 8
     - The last track of event N and the first of N+1 fall in the same
       histogram word, in sets A and B. Forwarding on the word alone puts N's
       sum into set B. The ranker's left-neighbour register still holds the
       previous event's bin 1023 when the next readout starts.
     - moderate
     - The set bit is part of the forwarding compare. The neighbour registers
       are loaded with zero at the start of every readout.
     - ``test=boundary`` (boundary tracks sharing a word, a lone peak at
       bin 0 after a peak at bin 1023).
   * - 9
     - ``scan_en`` is registered like the other pins and sits on a chain. On
       the second shift edge it loads a chain bit, drops to 0 and ends the
       shift.
     - moderate
     - ``scan_en`` is a buffered tree from its pin and is never registered.
       ``clk`` and the scan data pins are not registered either.
     - The scan shift simulation through every chain.
   * - 10
     - The accumulators' SRAMs alone draw about 2.3 W/mm2 on the first
       outline. Scaled from the kit's 1.3 to 2.7% at 1.6 W/mm2 with feeds
       50 um apart, the top's drop alone reaches 1.9 to 3.9%, against a 2.0%
       share.
     - moderate
     - The drop is shared as 2.5% at the top and 0.5% in each partition.
       The bumps are modelled as a checkerboard on a 20 um step, 40 um apart
       along each axis for each rail, each feeding the M9 straps of its rail
       under its pad. On the final outline the SRAMs draw about 2.35 W/mm2,
       and the scaled estimate is 1.2 to 2.5%. Sign-off loads a macro at
       the middles of its supply pins, so the accumulator has M5 straps on
       the middle of each ambiguous list and the top has M8 straps every
       5 um (run 11).
     - Sign-off's IR-drop check at every level (runs 8, 9, 11 and the
       whole runs after them).
   * - 11
     - A flop-to-flop path across a 12 um channel has about 20 ps of hold
       margin at the fast corner, while the blocks' timing views can differ
       by 23 to 40 ps in clock latency. Rows in such a channel get no taps
       from the stock step.
     - moderate
     - Every partition port gets a minimum-delay budget of −40 ps in the
       partition's constraints, so each side keeps 40 ps of hold margin of
       its own. The rows in the channels are removed, so no top cell lands
       there and no taps are needed, and the top keeps rows along the north
       edge for the clock root and the north pin registers.
     - The flat-timing script's hold report across partitions at the fast
       corner, before and after the top's clock tree, and sign-off's
       placement check at the top.
   * - 12
     - The prompt sum reaches 26 bits and the plan did not say how it fills
       16. The low 16 bits would show a larger sum as a smaller number.
     - minor
     - The vertex word carries bits 25 to 10 of the prompt sum.
     - ``test=prompt`` (prompt sums above 65,535).
   * - 13
     - With two copies of only the candidate sums and ranks, the first event
       of the pair of row 3 sends its vertex words (679 to 690 cycles after
       its last word) with the bins of the second, whose best-K list is
       complete at about 293 and copied to the broadcast set. Making the
       second event wait instead puts its last vertex word at about 1,001, a
       latency of 936.
     - serious
     - Each candidate's bin and valid bit is also kept in two copies by event
       parity, held until that event's last vertex word.
     - ``test=latency`` (both pairs) and ``test=workload`` (the pair of
       row 3).
   * - 14
     - Stream 0 sends the header of event 7 alone during reset, and streams 1
       to 3 send theirs after the clear. The top accepts event 7 on three
       streams only, and the ranker waits for the fourth forever.
     - serious
     - The first tag F seen after the accept point is discarded on every
       stream, and processing starts at F + 1.
     - ``test=reset``.
   * - 15
     - The base revision's partitions reserve no pins for the prompt sum.
       ``sum_data`` is 34 bits in the base and 58 in the final revision, so
       the final revision would move pins.
     - serious
     - Every partition port has its final width in both revisions, and the
       base revision sends zero.
     - Comparison of the pin and macro placements of both revisions on both
       placed databases, by ``scripts/compare_revisions.py``.
   * - 16
     - A stream without tracks has no defined end of event on its
       association output.
     - moderate
     - The stream sends one all-zero association word with ``last``.
     - ``test=empty``.
   * - 17
     - The settings of an orbit's first event are undefined when ``bx0``
       meets its header at the same edge.
     - moderate
     - A header accepted at the same edge as ``bx0`` or later takes the new
       settings. ``bx0`` and the streams have pipelines of equal depth. A
       packet whose ``end`` word meets ``bx0`` waits for the next ``bx0``.
     - ``test=config``.
