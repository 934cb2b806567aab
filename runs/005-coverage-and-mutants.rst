Run 5: coverage and mutants at every level
==========================================

The sign-off command's coverage and mutant checks ran at every level (base
revision; coverage also for the final revision) on the bench's twelve runs,
first at commit b7c7a76 and again after each change to the test cases
(commits b9606bf and 6af6077). The RTL did not change between them, so the
draw of mutants stayed the same.

Coverage was above its bar from the first run:

==============  ===================  ========================
Level           Lines (base/final)   Branches (base/final)
==============  ===================  ========================
sector_acc      100% / 100%          99.66% / 99.67%
vertex_ranker   100% / 100%          99.69% / 99.70%
siwa_pvf        100% / 100%          99.70% / 99.71%
==============  ===================  ========================

Two branches are never taken, and no legal input takes them:
``acc_track_buffer.v:72`` (a held single track written at a close without a
taken track; a dropped track only follows 512 kept ones, an even number) and
the else branch at ``rnk_reassign.v:158`` (lists of at most 64 entries always
end within the fixed 69 read cycles). No exclusion was needed.

Mutants caught, of 30 drawn over all modules and of 20 in control logic:

==============  ==============  ==============  ==============
Level           First run       After b9606bf   After 6af6077
==============  ==============  ==============  ==============
sector_acc      27 / 20         30 / 20         30 / 20 (1)
vertex_ranker   24 / 13 (fail)  27 / 14         27 / 15 (2)
siwa_pvf        not run         22 / 19 (fail)  28 / 19
==============  ==============  ==============  ==============

(1) Not run again; the runs that catch its mutants did not change.
(2) Each mutant was run against the new cases with the previous build, not by
a whole sign-off mutant run.

The survivors left, and why:

==============  ======  ===================================================
Level           Mutant  Fate
==============  ======  ===================================================
vertex_ranker   6       No output changes: the hold-off counter that loses
                        its reset counts to zero within 15 idle cycles, and
                        nothing reaches the broadcast until 140 edges after
                        reset.
vertex_ranker   16, 97  No output changes: ``touch4`` stuck at 1 is only an
                        enable, and the deltas are zero when no lane hits.
vertex_ranker   92      No output changes: the second sort's unit on entries
                        13 and 14 orders places that are never sent.
vertex_ranker   105     No output changes: the gather's word index, not
                        cleared in idle, wraps to 0 after exactly K words.
vertex_ranker   28      Caught by ``test=ties`` (run 12): twins 542 and 550
                        with equal keys and bit 4 set, 542 passing from
                        entry 13 to 14 before it meets 550.
vertex_ranker   98      Caught by ``test=latency`` (run 12): a wide vertex
                        at bin 600 is candidate 20 and among the eight sent.
vertex_ranker   104     Caught by ``test=ties`` (run 12): twins 462 and 470
                        meet at entries 3 and 4 on nine odd steps.
siwa_pvf        8       No output changes: the gather sees only the AND of the
                        four sum_last inputs, and every accumulator sends
                        exactly K words per start in the same cycles.
siwa_pvf        25      No output changes: the association clock gate's
                        enable stuck at 1 only clocks registers whose extra
                        loads nothing uses.
siwa_pvf        109     No output changes: it alters the parity-1 sum copies
                        only while reset is held, and every gather reloads
                        all K entries before they are read.
==============  ======  ===================================================

Run 12 (``runs/012-ranker-mutant-tests.rst``) answered the three ranker
survivors that no test reached; the ranker then catches 28 of 30 and 17 of 20.
