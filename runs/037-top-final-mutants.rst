Run 37: tests for the top final's surviving mutants
===================================================

The mutants check of run 31 passed its bars on the top's final revision with
28 of 30 caught and 18 of 20 in control logic, and left four survivors: 8 and
25 of the whole draw and 95 and 109 in control logic. This record analyses that
mutant list. Each survivor was traced in the RTL. Two change the vertex words
only for stimulus that no run had, and the ``reassign`` run of
``tests/gen_cases.py`` now has an eighth event for them. The other two cannot
reach an output under the interface rules, for the reasons given below. The
RTL and the draw are unchanged. No sign-off run has been made on the new
stimulus.

New stimulus
------------

The eighth event is the second one after run 32's pair and, like the sixth,
fills the ranker's second sum copy. Narrow peaks take candidate indices 0 to
23 and 25 to 30. Candidates 24 and 31 are plateaus of seven bins, whose low
bin sums give them those indices but whose totals rank them first and second.
The narrow peak 30 lies five bins below plateau 31, so its four tracks are
ambiguous between the two and move to 31.

==============================================  ================================================
Mutant                                          What catches it
==============================================  ================================================
95, ``rnk_sorter.v:133``, entry 24 of the       Candidate 24 starts the sort at entry 24 with a
second sort takes the key of entry 25 on        key about eight times that of candidate 25 at
every clocked edge without a shift              entry 25. At the first step there is no swap, so
                                                the mutant gives candidate 24 the key of 25,
                                                and 24 is no longer sent. All eight vertex
                                                words of the event differ.
109, ``rnk_reassign.v:292``, ``hit1[31]``       The second copy misses the move of the four
inverted                                        tracks from candidate 30 to 31. The vertex
                                                word of candidate 31, sent second, then
                                                carries a weight sum of 27,328 instead of
                                                32,952.
==============================================  ================================================

The earlier events missed both. A key that climbs through entry 24 moves there
from entry 25 by a swap, which is also what the mutant writes, and the keys
that the mutant overwrites in later steps belong to candidates that are not
sent. No earlier event moved a track to or from candidate 31 while it used the
second copy.

The generator checks that candidates 24, 30 and 31 lie where planned, that
candidate 24 is sent with a larger second key than candidate 25, and that
weight moves from candidate 30 to a sent candidate 31. Each check was seen to
fail once on a changed stimulus: narrow peak 30 at bin 943, candidate 24 as a
narrow peak of four tracks, and plateau 31 at a pt of 300, which ranks it
below candidate 30. The run grows from 3,698 to 4,301 edges. The new event
leaves with a latency of 456 cycles, and the run's worst stays at 489.

The mutants were reproduced by hand in copies of the RTL outside the
repository, found in the mutated netlist that sign-off wrote for run 31:
mutant 95 is the write enable of entry 24 (``key[5'h18]``) in the branch that
takes the upper neighbour, and mutant 109 drives the updates of
``count_copy1[5'h1f]`` and ``weight_copy1[5'h1f]``. The bench gave these
results in Verilator, as sign-off builds it:

=================  ============================  ===================================
RTL                ``reassign``, seven events    ``reassign``, eight events
=================  ============================  ===================================
Design             pass                          pass, final and base
Mutant 95          pass                          fail, vertex words 56 to 63, final
                                                 and base
Mutant 109         pass                          fail, vertex word 57, final and base
=================  ============================  ===================================

Both copies pass the other eleven runs. Copies of mutant 8 and of mutant 25
(with the association clock gates of all four accumulators held on, which
includes ``u_acc1``) pass all twelve runs with the new cases.

Survivors that change no output
-------------------------------

Mutant 8 (``acc_sum_readout.v:70``) holds ``sum_last`` of ``u_acc1`` at 0. That
bit reaches only ``sum_last_q`` (``vertex_ranker.v:224``), whose AND over the
four accumulators (line 311) clears ``receiving`` at the last sum word
(``rnk_gather.v:171``). ``receiving`` is read only at ``rnk_gather.v:86``,
where it qualifies ``sum_valid``, so the mutant can only show if a sum word
arrives after the last one of a gather and before the next start. The four
readouts are started by the same registered ``gather_start``
(``vertex_ranker.v:495`` to 498, ``sector_acc.v:93`` and 304), over direct
wires with no top-level register, and each sends exactly K = 32 words per
start (``acc_sum_readout.v:39`` to 45 and 77 to 80). ``LOAD`` ends only after
32 keys (``rnk_gather.v:173`` to 177), and a start is made only in ``IDLE``
(line 79), so the readouts have ended before the next start. The reset of
``u_acc1`` and ``u_acc2`` arrives one edge after the ranker's
(``siwa_pvf.v:366`` and 452), but ``u_acc0`` and ``u_acc3`` clear their
readouts at the ranker's edge, and the AND then stays 0 until the next start.
``sum_valid && receiving`` therefore equals ``sum_valid`` in every cycle.

Mutant 25 (``siwa_clock_gate.v:10``) holds the association clock gate of
``u_acc1`` open. The gate closes only when ``assoc_busy`` and ``event_start``
are low, from one edge after the end of a reset on (``sector_acc.v:71`` to 74
and 256). ``busy`` rises with ``start`` (``acc_track_buffer.v:110`` to 113) and
falls one edge after ``done`` (lines 122 and 123), and that edge still reaches
the association. ``done`` comes two edges after the last word's ``y_last``
(``acc_association.v:235`` and 236), by which time the valid bits of every
stage, ``select0``, ``select1`` and the weight, count and prompt steps are 0
and the candidate sums are final (lines 66 to 77, 185 to 208, 251 to 279).
``rec_valid`` stays 0 until the next ``start``
(``acc_track_buffer.v:198`` to 200), so those registers and ``amb_count``,
``table_free`` and ``done`` load the values they already hold on the extra
edges. The registers that do change on the extra edges are data and ``last``
bits (lines 78 to 80, 99 to 116, 137 to 139, 209 to 224), and each is read
only with its stage's valid bit: ``sector_acc.v:294`` takes ``asc_data`` only
with ``x_asc_valid``, the ambiguous list takes push data only with a push
valid (``acc_ambiguous_list.v:56`` to 63), and the sums see the weights only
through ``select0`` and ``select1``. The first word of the next event meets
only registers written on edges that both designs clock. The sums are read out
only when every accumulator holds full sums (``sector_acc.v:318`` to 326,
``rnk_gather.v:79``), and no event starts before the readout ends
(``acc_track_buffer.v:98``). The gate saves power
only.

What was run
------------

================================================  ==========================================
Check                                             Result
================================================  ==========================================
``python3 -m pytest -q tests/test_model.py``      11 passed
``python3 tests/gen_cases.py --check``            cases match the generator, all 12 runs
Bench in Verilator, base and final, all 12 runs   BENCH PASS
Bench in the four-state simulator, ``reassign``,  BENCH PASS, latency 489 cycles
base and final
================================================  ==========================================

Not run: ``signoff`` (bench, coverage, mutants and gate-level simulation) on
the new cases, at any level. The caught counts of the top's mutants therefore
stay those of run 31 until a sign-off run confirms that 95 and 109 are caught,
and the coverage figures were not measured again. Survivors 8 and 25 stay, for
the reasons above.
