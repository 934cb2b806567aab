Run 23: every level laid out on the sized outlines
==================================================

The partition outlines were resized so that the final revision's routed
content lands at the specification's utilization (commit e3b5e2b, derived in
the plan, section Partition outlines): the accumulator core from 148.554 to
151.416 um wide and the ranker's from 130.626 to 129.546 um, heights kept. Both
revisions of every level were laid out again from synthesis to GDS. Four
faults found on the way were mended before the layouts below were made, and
each fix is in the flow of commit 3c09f54:

- sector_acc final missed the static drop (0.56%, run 24): the ambiguous
  lists' grid halo now ends between row rails.
- vertex_ranker final missed the static drop (0.60%, run 25): its M5 straps
  now reach both core edges.
- vertex_ranker base finished at -1.7 ps of setup, at an output port behind
  three hold buffers. It had routed at -1.1 ps, and a repair at 0 ps margin
  after the hold buffers fixed the estimate but not the extracted figure. The
  finish stage now repairs setup below 5 ps after the hold buffers. The
  ranker's final revision (+5.4 ps) and the accumulator's final revision come
  out with the same DEF as before, which was checked with ``cmp``.
- Flat timing of the base revision missed hold by 0.5 ps at ``asc3_data[5]``
  (the flow read +10.4 ps). The ports are timed against the mean clock arrival
  of every register, and in flat timing the partitions' own registers put
  that reference 10.9 ps later than their views do in the top's session. The
  top now repairs hold with 17 ps of margin.

Results
-------

======================  =========  ======  =====  =====  ========  ==========
Level and revision      Setup      Hold    Util.  DRC    Cells     Die (um2)
======================  =========  ======  =====  =====  ========  ==========
sector_acc base         +17.0      +6.2    56.81  0      41,514    18,784
sector_acc final        +22.5      +6.9    62.04  0      47,449    18,784
vertex_ranker base      +2.9       +6.3    48.32  0      105,090   33,747
vertex_ranker final     +5.4       +4.2    59.99  0      132,855   33,747
siwa_pvf base           +146.0     +17.8   85.78  0      6,488     129,561
siwa_pvf final          +114.1     +19.1   85.79  0      6,756     129,561
======================  =========  ======  =====  =====  ========  ==========

Slack is the flow's, in ps, setup at the slow and hold at the fast corner.
Utilization is the flow's (cells, taps and macros over the core), and the
routed final revisions land at 62.04% and 59.99% against 62% and 60%. The die
goals of the limits are 18,790, 33,760 and 132,940 um2. The top is 453.978 x
285.39 um (1.59:1) with side channels of 6.456 and 6.438 um and 11.61 um between
the rows.

Flat timing (``make flat_timing``) of both revisions passes::

    base   setup +22.9 ps (slow), hold +7.8 ps (fast)
    final  setup +15.3 ps (slow), hold +8.0 ps (fast)

The flow is deterministic: laying out the ranker again after a change to a
comment gave the same floorplan database, so no later stage ran again, and
the setup repair left the accumulator's and the ranker's final DEF as they
were.
