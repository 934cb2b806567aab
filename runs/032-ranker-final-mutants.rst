Run 32: tests for the ranker final's surviving mutants
======================================================

The mutants check of run 28 passed its bars on the ranker's final revision
with 27 of 30 caught and 15 of 20 in control logic, and left eight survivors:
7, 16 and 26 of the whole draw and 91, 92, 97, 101 and 105 in control logic.
Each was traced in the RTL. Four change the vertex words only for stimulus that
no run had, and the ``reassign`` run of ``tests/gen_cases.py`` now has two more
events for them. The other four cannot reach an output under the interface
rules, for the reasons given below. The RTL and the draw are unchanged.

New stimulus
------------

The ranker alternates its candidate-sum copies by event, starting with the
first copy at the first event after a reset. The ``reassign`` run's sixth event
therefore uses the second copy and its seventh event the first. Both events
place narrow peaks, which take the low candidate indices, next to plateaus of
seven bins, which have a lower peak sum but a larger total and so rank first.

==============================================  ================================================
Mutant                                          What catches it
==============================================  ================================================
26, ``rnk_reassign.v:245``, the prompt change   Seventh event. A displaced track of stream 1
of a moved track that is not prompt reads 4     moves from the plateau of candidate 16 to a
instead of 0 in lane 1                          taller peak five bins below it. The pt of the
                                                plateau's last track puts the remaining prompt
                                                sum 1 to 4 below a multiple of 1,024, so the
                                                extra 4 shows in the vertex word's prompt field.
91, ``rnk_reassign.v:325``, ``hit0[16]``        Seventh event. Eight tracks move from candidate
inverted in the weight update of the first      16, which is sent, so its weight field keeps
copy                                            the weight that should have left it.
92, ``rnk_sorter.v:87``, the second sort swaps  Sixth event. Candidate 12 ranks above the equal
equal keys at entries 13 and 14 on odd steps    twins 13 and 14 and holds them at entries 13 and
                                                14 for the first odd step only. Both twins are
                                                then sent, in reversed order.
101, ``rnk_reassign.v:318``, ``load1`` of       Sixth event. The plateau of candidate 29 ranks
candidate 29 taken on every other index         fourth, and candidate 31 has other sums, which
                                                the mutant copies into candidate 29.
==============================================  ================================================

The generator checks each of these situations and fails if it does not arise.
Each new check was seen to fail once on a changed stimulus (for example a pt of
1013 for twin 14, 40 tracks in each of the peaks 0 to 11, the displaced track
on stream 2, or a tail that leaves the prompt sum 23 below a multiple of
1,024). The run grows from 2,567 to 3,698 edges, and its new events leave with
latencies of 456 and 443 cycles.

Survivors that change no output
-------------------------------

Mutant 7 (``rnk_broadcast.v:127``) holds ``holdoff`` at zero. The counter only
blocks a send for 8 cycles after the last word of a broadcast (lines 112 and
140), and no list can be pending then. The next list has the parity of the
event before the one just broadcast, and its readout waits for that event's copy
to be released at its last vertex word (``permit`` at ``vertex_ranker.v:256``,
``copy_free`` at line 61). That release follows that event's association, whose
end is what let the broadcast start, by the gather, both sorts and the
reassignment, and the readout then takes 128 cycles more.

Mutants 16 (``touch4[14]`` stuck at 1, ``rnk_reassign.v:279`` to 281) and 97
(``touch4[4]`` stuck at 1 in ``hit0``, line 296) add ``delta_weight`` and
``delta_count`` to a sum on cycles without a move. Both deltas are registered
from the same ``to3`` and ``from3`` as ``touch4`` (lines 282 and 299), so they
are zero whenever ``touch4`` is 0. Only a reset of one edge leaves a nonzero
delta behind, because ``pair_weight4`` has no reset. That value goes into a
copy that the next event's gather writes in full (``load0`` and ``load1`` take
priority at line 325) before any sort or vertex word reads it.

Mutant 105 (``rnk_gather.v:157``) clears ``word_index`` in ``SORT`` and
``RANK`` and holds it in ``IDLE``, where the design holds it in ``SORT`` and
``RANK`` and clears it in ``IDLE``. The accumulators send exactly K = 32 sum
words after each gather start (``acc_sum_readout.v``), and ``LOAD`` counts one
per word, so ``word_index`` has wrapped to 0 when ``LOAD`` ends and both
designs hold 0 until the next ``LOAD``.

Results
-------

Mutants of ``vertex_ranker`` final with ``signoff run --only mutants -j 3``,
before the change (at 31c626f) and after it (at a1d2542):

=================  ==================  ==================
Draw               Before              After
=================  ==================  ==================
All                27 of 30 (90%)      28 of 30 (93.3%)
Control logic      15 of 20 (75%)      18 of 20 (90%)
Survivors          7, 16, 26, 91, 92,  7, 16, 97, 105
                   97, 101, 105
=================  ==================  ==================

Mutants 10, 27 and 93 are still proved equivalent. After the change,
``--only bench,coverage`` passed on ``vertex_ranker`` final and base,
``sector_acc`` base and ``siwa_pvf`` base. Every run still gives a worst latency
of 698 cycles and 576 cycles per event. Lines are covered 100% everywhere, and
branches 99.7% at the ranker (final), 99.69% at the ranker (base), 99.66% at the
accumulator and 99.7% at the top, as before.

Not run with the new cases: the mutants of the base revisions, gate-level
simulation, the final revisions of ``sector_acc`` and ``siwa_pvf``, and a whole
sign-off run. Survivors 7, 16, 97 and 105 stay, for the reasons above.
