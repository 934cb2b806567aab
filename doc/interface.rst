Siwa-PVF interface
==================

Siwa-PVF takes four track streams from the track-finder fabric, finds the
primary-vertex candidates of each event, and sends eight ranked vertex words
per event and one association word for every two tracks. This document states
everything that can be seen at the ports of the top level (``siwa_pvf``) and of
the two hardened partitions (``sector_acc`` and ``vertex_ranker``). A testbench
can be written from it alone.

There is one clock, ``clk``. Every input is sampled and every output changes on
the rising edge. "Edge n" below counts rising edges of ``clk``. An output at
edge n is the value that a receiver samples at edge n, which edge n − 1 drove.

Top-level ports
---------------

=================  ====  =====  ===========================================
Port               Dir   Width  Meaning
=================  ====  =====  ===========================================
``clk``            in    1      core clock, 779.7 ps (``core_clk``)
``rst_n``          in    1      synchronous reset, active low
``bx0``            in    1      bunch-zero strobe, first slot of an orbit
``scan_en``        in    1      scan shift enable, 0 in functional mode
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
``trkS_valid``     in    1      stream S carries a word (S = 0 to 3)
``trkS_last``      in    1      the word is the last one of an event
``trkS_data``      in    96     the word
``ascS_valid``     out   1      association stream S carries a word
``ascS_last``      out   1      the word is the last one of the event
``ascS_data``      out   36     two association entries
``vtx_valid``      out   1      the vertex stream carries a word
``vtx_last``       out   1      the eighth word of an event
``vtx_data``       out   64     one ranked vertex
=================  ====  =====  ===========================================

No port has backpressure. ``scan_en`` is held at 0 in functional mode, and
``scan_in`` is then ignored and ``scan_out`` is undefined. While ``scan_en`` is
1 every output is undefined, and a reset must follow scan shift before traffic
is sent.

Input words
-----------

Bits 95 and 94 of every input word give its type.

======  ============================  =========================================
Type    Word                          Accepted on
======  ============================  =========================================
``00``  track                         every stream, inside an event
``01``  event header                  every stream
``10``  configuration                 stream 0 only; ignored on streams 1 to 3
``11``  reserved                      ignored on every stream
======  ============================  =========================================

Track word:

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
93:80      ``pt``     transverse momentum, unsigned, 14 bits
79:67      ``z0``     longitudinal impact parameter, two's complement, 13 bits
66:63      ``qual``   track quality, unsigned, 4 bits
62:59      ``chi2``   binned chi-squared, unsigned, 4 bits
58         ``disp``   displaced flag
57         ``hchi``   high chi-squared flag
56:0       unused     ignored
=========  =========  =========================================================

Event header word:

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
7:0        ``tag``    event tag
93:8       unused     ignored
=========  =========  =========================================================

Configuration word:

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
93         ``end``    last word of a packet
87:80      ``addr``   register address
15:0       ``data``   register value
others     unused     ignored
=========  =========  =========================================================

``trkS_last`` is read only on track and header words. A configuration word or
a reserved word never ends an event.

Events
------

Every event on every stream begins with a header and is followed by its track
words, of which the first 512 are processed. The last word of the event, a
track or the header itself, carries ``last``. A stream with no track in an
event sends the header alone with ``last``. Tracks are numbered from 0 in the
order in which they arrive on their stream. This number is the track index.
Track words beyond the 512th of an event are dropped and get no association
entry, but a dropped word's ``last`` still ends the event.

The fabric guarantees the following, and the design is not specified for
input that breaks it:

- The tags of successive events on a stream increase by one, modulo 256.
- Every stream carries the same sequence of events.
- The header of event E+1 on any stream comes after the headers of event E on
  all four streams.
- A header is never sent while the previous event on its stream is still open,
  that is, before that event's ``last``.
- Each event arrives within a slot of 576 consecutive edges: every word of
  event E, on every stream, is sampled inside E's slot, and the slot of E+1
  begins after the slot of E ends. Slots may be separated by idle time.

A track word outside an event (after ``last`` and before the next header) is
ignored. Configuration words may be sent at any time on stream 0, inside an
event or between events, and are not tracks.

Reset
-----

``rst_n`` is sampled on every edge. A reset lasts from the first edge at which
``rst_n`` is sampled 0 to the edge before the first edge R at which it is
sampled 1 again. One edge at 0 is a complete reset. Reset discards every event,
packet and setting in progress, and returns every configuration register,
staged and active, to its default.

Words, configuration words and ``bx0`` sampled before edge R + 140 are ignored,
because the histograms are cleared during that time. Edge R + 140 is the first
edge at which a word is accepted. Let F be the tag of the first header accepted
at or after R + 140 on any stream (of the lowest-numbered stream if several
arrive at the same edge). Event F is discarded on every stream, because some of
its words may have arrived before R + 140. Each stream also discards the rest
of any event that it was sending. The first event processed is F + 1 (modulo
256), on every stream, and every later event is processed.

The outputs are invalid (``vtx_valid`` and every ``ascS_valid`` at 0) from
at most 8 edges after the first edge at which ``rst_n`` is sampled 0 until the
first output of the first processed event. An event whose output had begun
before the reset may have lost the rest of its words. The words that left
before the reset are always the leading words of the stream that the event
would have sent.

Configuration
-------------

Configuration packets are sequences of configuration words on stream 0. Each
word writes one register of the pending set. The word with ``end`` copies the
whole pending set, that word's write included, to the staged set. The staged
set therefore only ever holds whole packets. The words of a packet that never
sends ``end`` stay in the pending set and are staged with the next packet's
``end``.

When ``bx0`` is accepted, the staged set becomes the active set. If a packet's
``end`` word is accepted at the same edge as ``bx0``, the activation takes the
staged set from before that packet, and the packet becomes active at the next
``bx0``.

``bx0`` comes once per orbit (every 198 slots). The design keeps two active
sets, so an event keeps its settings until the second ``bx0`` after it was
tagged. A source that sends ``bx0`` more often must let each event's last
vertex word leave before that second ``bx0``. That second ``bx0`` may come at
the earliest one edge before the event's ``vtx_last`` word is seen at the
pins.

Each event uses one set of settings from start to finish. It is the set that
is active at the edge at which the event's first header, on any stream, is
accepted. A header accepted at the same edge as ``bx0`` takes the newly
activated set. Later changes do not affect an event that has been tagged.

=========  ===============  ======  =======  ==================================
Address    Register         Bits    Default  Meaning
=========  ===============  ======  =======  ==================================
``0x00``   ``PT_MIN``       13:0    64       least ``pt`` of a weighted track
``0x01``   ``QUAL_MIN``     3:0     2        least ``qual`` of a weighted track
``0x01``   ``CHI2_MAX``     7:4     11       largest ``chi2`` of a weighted track
``0x02``   ``WINDOW``       5:0     6        association window, in bins
``0x03``   ``MIN_TRACKS``   9:0     1        least track count of a peak bin
``0x10``   ``MULT_WEIGHT``  7:0     64       multiplicity weight, count 0 to 15
...        ...              ...     ...      ...
``0x1F``   ``MULT_WEIGHT``  7:0     64       multiplicity weight, count 240 and up
=========  ===============  ======  =======  ==================================

Writes to other addresses, and to bits outside the fields, are ignored.

Processing
----------

This section defines the output of one event from its tracks and its
settings. Arithmetic is on unsigned integers unless stated.

Track weight and bin
~~~~~~~~~~~~~~~~~~~~

A track passes the quality cuts when ``pt >= PT_MIN``, ``qual >= QUAL_MIN`` and
``chi2 <= CHI2_MAX``. A track that fails them is left out of the histogram,
the association and every sum, and its association entry says so.

- Weight: ``w = min(pt * pt >> 10, 32767)`` (15 bits).
- Bin: ``bin = (z0 + 4096) >> 3`` with ``z0`` signed, which is 0 to 1023.
- Prompt: a track is prompt when ``disp`` and ``hchi`` are both 0.

Histogram and candidates
~~~~~~~~~~~~~~~~~~~~~~~~

Each stream S builds a histogram of its passing tracks, with a weight sum
``HW_S[b]`` (24 bits, which never overflows) and a count ``HC_S[b]``
(saturating at 255) in every bin b. The four are added:

- ``S[b] = HW_0[b] + HW_1[b] + HW_2[b] + HW_3[b]`` (26 bits)
- ``C[b] = HC_0[b] + HC_1[b] + HC_2[b] + HC_3[b]`` (10 bits)

Bin b is a peak when ``S[b] > S[b-1]``, ``S[b] >= S[b+1]`` and
``C[b] >= MIN_TRACKS``, where ``S[-1]`` and ``S[1024]`` are 0. Two adjacent bins
are never both peaks.

The peaks are ordered by ``S`` from the largest, and peaks of equal ``S`` by
bin from the lowest. The first K of them (K = 32) are the event's candidates.
A candidate's place in this order is its candidate index c, from 0, and its
bin is ``z[c]``. An event has ``N = min(K, number of peaks)`` candidates.

Association
~~~~~~~~~~~

For each passing track, the distance to candidate c is ``d[c] = |bin - z[c]|``.
Candidate c is in the track's window when ``d[c] <= WINDOW``.

- With no candidate in the window, the track is not associated.
- Otherwise it is associated to the nearest candidate a, the one of least
  ``d[c]``, and of equal distances the lowest index.
- With two or more candidates in the window, the track is ambiguous. Its other
  candidate o is the nearest one after a, by the same rule.

Each stream keeps per-candidate sums over the tracks associated to c, ambiguous
ones included: the weight sum ``PW_S[c]``, the count ``PC_S[c]`` and, in the
final revision, the prompt sum ``PP_S[c]`` of the weights of prompt tracks.
In the base revision ``PP_S[c]`` is 0.

Each stream keeps an ambiguous list of its first 64 ambiguous tracks, in track
index order, each entry holding ``(w, a, o, prompt)``. Ambiguous tracks after
the 64th stay with their nearest candidate and are not listed.

Ranking
~~~~~~~

The four streams' sums are added for each candidate: ``GW[c]`` (26 bits),
``GC[c]`` (12 bits) and ``GP[c]`` (26 bits). The ranking key of a candidate is

- base revision: ``key[c] = GW[c] * MULT_WEIGHT[m]``
- final revision: ``key[c] = GP[c] * MULT_WEIGHT[m]``

where ``m = min(GC[c] >> 4, 15)``. The first sort orders the N candidates by
key from the largest, and equal keys by index from the lowest. A candidate's
position in this order is its rank, 0 being the highest.

Reassignment then takes every entry ``(w, a, o, prompt)`` of the four ambiguous
lists for which ``rank[o] < rank[a]``, and moves the track from a to o: ``w``
is subtracted from ``GW[a]`` and added to ``GW[o]``, 1 from ``GC[a]`` to
``GC[o]``, and in the final revision, for a prompt track, ``w`` from ``GP[a]``
to ``GP[o]``. The ranks used are those of the first sort for every entry, so
the result does not depend on the order of the entries. No sum saturates.

The second sort orders the candidates again, by the keys computed from the
new sums, with the same rules. The first eight candidates of the second sort
are sent, in order. An event with fewer than eight candidates sends all-zero
words after its last candidate, so that every event sends exactly eight.

Output words
------------

Vertex word, eight per event, on consecutive edges, the eighth with
``vtx_last``:

=========  ====================================================================
Bits       Field
=========  ====================================================================
63:48      final revision: bits 25 to 10 of ``GP[c]``; base revision: 0
47:24      ``min(GW[c], 16777215)``, the pT-squared sum
23:15      ``min(GC[c], 511)``, the track count
14:10      candidate index c
9:0        bin ``z[c]``
=========  ====================================================================

Association word on stream S: one word for tracks 2i and 2i+1 of an event,
for every i, in order, the event's last word with ``ascS_last``. Entry 0
(bits 17:0) is track 2i and entry 1 (bits 35:18) is track 2i+1. An event with an
odd number of tracks has an all-zero entry 1 in its last word. An event with no
track sends one all-zero word with ``ascS_last``.

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
17         ``valid``     the entry holds a track
16:8       ``index``     track index
7          ``assoc``     associated to a candidate
6:2        ``cand``      nearest candidate a, 0 when not associated
1          ``amb``       ambiguous
0          ``flag``      with ``assoc`` 0: the track failed the quality cuts;
                         with ``amb`` 1: the track is not on the ambiguous list;
                         otherwise 0
=========  ============  ======================================================

The association words of an event leave before its vertex words, and both
streams keep the order of the events.

Latency and throughput
----------------------

The latency of an event is counted from the edge at which its last word (the
latest ``last`` of the four streams) is sampled to the edge at which its
``vtx_last`` word is first seen at the pins. It is at most 832 cycles, for
every input that keeps the fabric's rules. The worst case is a full event whose
last word ends its slot, followed at the next edge by an event without tracks
(a header alone, with ``last``, on every stream). The design sustains one
event per 576 cycles.

Where requests meet
-------------------

=================================================  ============================
Case                                               Outcome
=================================================  ============================
Tracks in the same histogram word, back to back    every weight and count is
                                                   added exactly once
Last track of event E and first of E+1 in the      they go to different sets and
same word                                          do not interact
Two tracks of one read-back word on one            both are added
candidate
Two ambiguous tracks in one read-back word         both are listed, in index
                                                   order
More than 64 ambiguous tracks                      the first 64 are listed, the
                                                   others flagged (``flag`` 1)
Reassignment entries on one candidate, in one      every entry is applied; the
cycle or back to back                              order is free
Equal bin sums                                     lower bin first
Equal distances                                    lower candidate index first
Equal keys                                         lower candidate index first
``bx0`` at the edge of an event's first header     the event takes the new set
``bx0`` at the edge of a packet's ``end`` word     the packet waits for the next
                                                   ``bx0``
Packet that spans ``bx0``                          active only at the next
                                                   ``bx0``
Several first headers at one edge after reset      F is the lowest stream's tag
Reset during traffic                               see Reset
=================================================  ============================

Partition ports
---------------

Every partition port but ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` is
registered directly behind or in front of its pin. A ``_start`` input is a
single-cycle pulse. Each ``_ready`` output is a level. A partition answers
every ``_start`` with a fixed latency of its own, so the four accumulators'
answers to one pulse arrive together.

Sector accumulator (``sector_acc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ===========================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ===========================================
``clk``                in    1      core clock
``rst_n``              in    1      reset from the top's reset pipeline
``scan_en``            in    1      scan shift enable
``scan_in``            in    8      scan chain segment inputs
``scan_out``           out   8      scan chain segment outputs
``trk_valid``          in    1      a word of a processed event
``trk_last``           in    1      last word of the event
``trk_header``         in    1      the word is the event header
``trk_data``           in    37     header: tag 7:0, settings set 8;
                                    track: ``pt`` 36:23, ``z0`` 22:10,
                                    ``qual`` 9:6, ``chi2`` 5:2, ``disp`` 1,
                                    ``hchi`` 0
``cfg_we``             in    1      write ``cfg_data`` to pending ``cfg_addr``
``cfg_addr``           in    8      register address
``cfg_data``           in    16     register value
``cfg_commit``         in    1      copy the pending set to the staged set
``cfg_activate``       in    1      copy the staged set to the inactive set
                                    and make it active
``asc_valid``          out   1      association word
``asc_last``           out   1      last association word of the event
``asc_data``           out   36     as the top's ``ascS_data``
``hist_ready``         out   1      a histogram set holds a whole event
``hist_tag``           out   8      that event's tag
``hist_set``           out   1      that event's settings set
``hist_start``         in    1      read the set out and clear it
``hist_valid``         out   1      128 words, addresses 0 to 127
``hist_data``          out   256    bins 8n to 8n+7 of address n, bin 8n+j in
                                    bits 32j+31:32j (count 31:24, weight 23:0)
``cand_ready``         out   1      the candidate table can be written
``cand_valid``         in    1      K/4 words, four candidates each
``cand_last``          in    1      the last of them
``cand_data``          in    44     candidate 4m+j in bits 11j+10:11j
                                    (valid 10, bin 9:0) of word m
``sum_ready``          out   1      an event's per-candidate sums are complete
``sum_start``          in    1      send them
``sum_valid``          out   1      K words, candidates 0 to K-1
``sum_last``           out   1      the last of them
``sum_data``           out   58     ``PW`` 57:34, ``PC`` 33:24, ``PP`` 23:0
``amb_start``          in    1      send the oldest unsent ambiguous list
``amb_valid``          out   1      an entry
``amb_last``           out   1      the last beat of the list
``amb_data``           out   28     0 27:26, ``w`` 25:11, ``a`` 10:6,
                                    ``o`` 5:1, ``prompt`` 0
=====================  ====  =====  ===========================================

The top passes only the words of processed events, with configuration and
reserved words removed, and writes the settings set of each event into its
header. An empty ambiguous list is sent as one beat with ``amb_valid`` 0 and
``amb_last`` 1. Both revisions have every port at this width. The base
revision sends 0 in ``PP`` and sends the prompt bit of each ambiguous entry,
which only the final revision's ranker uses.

Vertex ranker (``vertex_ranker``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ranker has ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and
the five ``cfg_`` inputs like an accumulator, and for each accumulator i (0 to
3) the mirror of its ports: ``histI_start``, ``histI_ready``, ``histI_tag``,
``histI_set``, ``histI_valid``, ``histI_data``, ``candI_ready``,
``candI_valid``, ``candI_last``, ``candI_data``, ``sumI_ready``,
``sumI_start``, ``sumI_valid``, ``sumI_last``, ``sumI_data``, ``ambI_start``,
``ambI_valid``, ``ambI_last`` and ``ambI_data``. It sends ``vtx_valid``,
``vtx_last`` and ``vtx_data`` to the top's output registers.

- The readout starts when all four ``histI_ready`` are high with equal tags and
  sets. One pulse goes to all four at the same edge.
- The broadcast starts when the candidate list of an event is complete and all
  four ``candI_ready`` are high.
- The gather starts when all four ``sumI_ready`` are high, with one pulse to
  all four.
- Reassignment asks all four accumulators for their lists with one pulse and
  takes the four lists side by side, one entry from each per cycle. It lasts
  a fixed 70 cycles whatever the lists hold, so the vertex words of an event
  do not move with its number of ambiguous tracks.

Settings inside the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps the registers that it uses in four copies: pending,
staged, and two active sets, 0 and 1, with a pointer to the active one (0 after
reset, when all four copies hold the defaults). At each edge, after the
partition's input registers:

- ``cfg_we`` writes ``cfg_data`` into the pending register at ``cfg_addr``.
- ``cfg_commit`` copies the pending set, with that edge's write included, to
  the staged set.
- ``cfg_activate`` copies the staged set as it was before that edge's commit
  into the set that is not active, and moves the pointer to it.

The top sends the ``end`` word as ``cfg_we`` and ``cfg_commit`` together, and an
accepted ``bx0`` as ``cfg_activate``, so a packet whose ``end`` meets ``bx0``
waits for the next one. The top tags each event with the pointer's value, and
its ``cfg_`` bus reaches every accumulator no later than that accumulator's
``trk_`` words. An event uses the set that its header names, so an event tagged
before an activation keeps its settings.
