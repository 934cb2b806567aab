Run 57: the worst-case latency pair, 763 cycles
===============================================

Commit ``3c9d422`` adds a second pair to the bench's latency run
(``test=latency``): after the first pair (a full event whose last word ends its
slot, then 64 ambiguous tracks per stream two edges later) and an ordinary
event, a full event whose last word ends its slot at edge 2503 is followed at
edge 2504 by an event without tracks, a header alone with ``last`` on every
stream. The RTL, the constraints and the layouts are those of the runs before.

Bench
-----

The bench of commit ``3c9d422`` ran the latency run in the four-state
simulator (the command line of ``tools/README.rst``) and in Verilator, each in
both revisions. All four runs end in ``BENCH PASS`` with the same lines::

    siwa_tb: latency event 1 of 5 out at edge 1452, latency 678
    siwa_tb: latency event 2 of 5 out at edge 1538, latency 698
    siwa_tb: latency event 3 of 5 out at edge 2166, latency 532
    siwa_tb: latency event 4 of 5 out at edge 3181, latency 678
    siwa_tb: latency event 5 of 5 out at edge 3267, latency 763
    FIGURE latency_cycles 763

``signoff run signoff/siwa_pvf.toml -D revision=REV --only lock,design,bench``
passed its three checks in both revisions (PARTIAL, under a minute each), with
every one of the twelve runs at ``BENCH PASS``. Its figure
``bench_latency_cycles`` is the workload run's, 698 as in runs 46 to 53, and
``bench_max_latency_cycles``, the worst over all runs, is 763.

``signoff run signoff/LEVEL.toml --only mutants`` (base revision) at each
level gave the figures of runs 46 to 53: ``sector_acc`` 30 of 30 and 20 of
20, ``vertex_ranker`` 28 of 30 and 18 of 20 with survivors 6, 16, 97 and 105,
the top 28 of 30 and 20 of 20 with survivors 8 and 25 (2, 9 and 12 minutes).

Stage trace
-----------

A probe that is not part of the repository instantiated the bench and printed,
at each falling edge, the bench's edge count whenever one of the ranker's or
accumulator 0's handshakes was high: the readout start, the last readout group,
the best-K list's end, the first and last broadcast words, accumulator 0's
association start and end, the gather start, the all-four sums-ready input,
the gather sequence's return to idle, the first sort's start and end, the rank
write, the list request, the last change of reassignment into the sums, the
start of the second key load, the second sort's start and end, and the
release of each parity's copies. The edges are counted as the bench counts
its outputs: a value driven at edge m is seen at edge m + 1. Both revisions
gave the same edges.

==========================================  ====  ====  ====  ====
Handshake                                   1     2     4     5
==========================================  ====  ====  ====  ====
readout start                               790   949   2519  2678
last readout group                          929   1088  2658  2817
best-K list complete                        949   1108  2678  2837
broadcast, first word                       950   1224  2679  2953
broadcast, last word                        957   1231  2686  2960
association start (accumulator 0)           961   1269  2690  2998
association done                            1229  1313  2958  3011
all four sums ready                         1232  1316  2961  3014
gather start                                1232  1318  2961  3047
first sort start                            1276  1362  3005  3091
first sort done                             1309  1395  3038  3124
ranks written, gather sequence idle         1318  1404  3047  3133
lists asked                                 1319  1405  3048  3134
last change of reassignment                 1394  1480  3123  3209
second key load start                       1396  1482  3125  3211
second sort start                           1407  1493  3136  3222
second sort done                            1440  1526  3169  3255
copies released                             1450  1536  3179  3265
last vertex word at the pin (bench)         1452  1538  3181  3267
==========================================  ====  ====  ====  ====

For events 1 and 2 the trace gives the edges of run 2's table in the plan
(commit ``8424b79``) in every row that both name. Run 2's reassignment row
ended at 1389, the end of the 70-cycle read, where the trace shows the last
change into the sums at 1394, and its key load began at 1389, where the trace
shows the load's start at 1396.

Every event's gather, first sort and rank write take 86 cycles (44, 33 and
9), and every event takes 220 cycles from its gather start to its last vertex
word at the pin. Event 5's sums are ready at 3014, 33 edges before the gather
sequence is free at 3047, the edge at which event 4's ranks are written. Event
2's are ready at 1316, two edges before event 1's ranks at 1318. Both second
events therefore leave 86 cycles after their first events, and the one that
ends earlier has the longer latency: 763 against 698.

Sweep
-----

A script that is not part of the repository built 72 further cases with the
case generator's functions and the reference model, each a full event whose
last word ends its slot, a second event d edges after that word, and an
ordinary event, and ran each through the bench (Verilator, both revisions, 144
runs, all ``BENCH PASS``). Every first event took 678 cycles. The second
event's latency (base, the final revision gave the same):

=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Second event, per      d=1  2    3    5    10   20   40   66   100  150  200  300  400
stream
=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
no track               763  762  761  759  754  744  724  698  664  614  564  464  423
one track              762  761  760  758  753  743  723  697  663  613  563  463  423
8, 5, 0 and 12 tracks  751  750  749  747  742  732  712  686  652  602  552  452  427
64 ambiguous tracks    699  698  697  695  690  680  660  634  600  550  500  454  454
128 tracks             665  664  663  661  656  646  626  600  566  516  486  486  486
512 tracks             678  678  678  678  678  678  678
=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Cells left empty did not fit the second event into its slot. Up to the point
where its own work takes longer, the second event's last vertex word is 86
cycles after the first's, so its latency falls by one cycle for each edge of
spacing and each track word that it sends. No case exceeds 763.

Gate-level simulation
---------------------

The layouts of run 45 are not on this machine. A clean clone of commit
``fc2cd0c`` (the documents of this run; its RTL, cases and flow are those of
``3c9d422``) passed CI with an empty HOME (76 of 76 steps in 25 minutes),
which laid out every level and revision through routing at 3 threads a run.
On those layouts, ``signoff run signoff/LEVEL.toml -D revision=REV --only
gatesim -j 2`` passed at every level and revision, 24 of 24 items each: all
twelve bench runs, the latency run with its new pair included, on the
synthesised and the final netlist, from three random starts and from all ones.

=====================  ==========  =======
Level and revision     Verdict     Minutes
=====================  ==========  =======
sector_acc base        PARTIAL     5
sector_acc final       PARTIAL     5
vertex_ranker base     PARTIAL     8
vertex_ranker final    PARTIAL     9
siwa_pvf base          PARTIAL     1
siwa_pvf final         PARTIAL     1
=====================  ==========  =======

These layouts were not compared with run 45's, and no other sign-off check
ran on them.

What was not run
----------------

The mutants of the final revision were not run again. The stage trace and the
sweep ran on the RTL only.
