Run 12: tests for the last three ranker survivors
=================================================

Run 5 left three ranker mutants that no test reached, although the ranker met
both bars (27 of 30, 15 of 20). Each was traced in the RTL and given stimulus in
an existing run of ``tests/gen_cases.py``; the generator checks each new
situation and fails if it does not arise.

==========================================  =================  =================
Mutant                                      Run that catches   What the run adds
==========================================  =================  =================
28, ``rnk_sorter.v:118``, the first sort's  ``ties``           twins 542 and 550
``g_entry[14].lower_key[4]`` stuck at 0                        with equal keys,
                                                               bit 4 set by
                                                               MULT_WEIGHT 0 of
                                                               100
98, ``rnk_reassign.v:317``,                 ``latency``        a wide vertex at
``g_sum[20].load0`` stuck at 1                                 bin 600, candidate
                                                               20, among the
                                                               eight sent
104, ``rnk_sorter.v:81``, the first         ``ties``           twins 462 and 470
sort's ``g_unit[1].equal`` stuck at 0                          that meet at
                                                               entries 3 and 4 on
                                                               nine odd steps
==========================================  =================  =================

A mutant of 28 changes the order only when another key within 16 meets the
reduced key afterwards, and bit 4 is set only by a weight that is not a multiple
of 32. Mutant 98 overwrites the parity-0 copy of candidate 20 while the next
event gathers, which shows only if that candidate is still to be sent. Mutant
104 flips the order of equal keys at entries 3 and 4 on every meeting, so the
keys must meet there an odd number of times, and the flipped ranks show only
when the two candidates share ambiguous tracks. The ``ties`` run gains a fifth
event (1,984 to 2,522 edges); ``latency`` and ``workload`` keep their lengths.

Results with ``signoff run --only`` and the new cases:

==============  ===============  ===============
Level           Before           After
==============  ===============  ===============
vertex_ranker   27 / 15          28 / 17
sector_acc      30 / 20          30 / 20
siwa_pvf        28 / 19          28 / 19
==============  ===============  ===============

The bench passes in both revisions (worst latency 698 cycles, 576 cycles per
event), and coverage is unchanged: lines 100%, branches at least 99.69% at the
ranker and the top. The ranker's survivors are now 6, 16, 92, 97 and 105, which
run 5 records as changing no output. Not run with the new cases: gate-level
simulation, the final revision's mutants and a whole sign-off run; the whole
runs after this one use them.
