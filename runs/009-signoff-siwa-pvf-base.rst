Run 9: sign-off run of the top, base revision
=============================================

``signoff run signoff/siwa_pvf.toml --record`` ran on the routed top of the
base revision (flow of commit adad6ba, with the partitions of runs 7 and 8 as
hardened blocks), with three cores beside the CI run. A first start of this run
was stopped after its structure check found six scan_out nets with two
drivers: at the top, the chains are spliced after the last partition, and the
old net kept the port's name while the port moved to the top's last flop. The
stitch now renames that net (commit adad6ba), and the top was laid out again.

Results reported by the time this record was written:

==============  ======  ==========================================================
Check           Result  Note
==============  ======  ==========================================================
lock, size      PASS
structure       PASS    7 of 7 items
design, bench   PASS    the twelve runs
crossings       PASS
equiv, rtl      PASS    scan_en held at 0
placement       PASS
routing         PASS
grid            PASS
parasitics      PASS
electrical      PASS
slack           PASS    36 of 36 items, both modes, both corners
power           PASS
corners         PASS
gatesim         PASS    24 of 24 items
coverage        PASS
macros          PASS
clocks          PASS    port registers within the bound of the mean arrival
exceptions      PASS    the one false path; its proof is in the plan
constrained     PASS
sdc             PASS
ir              FAIL    VDD 5.24% at u_acc2, VSS 3.58% at u_acc1, against 2.5%
lvs             PASS    the partitions traced to their pins
drc, mutants,   not     still running when this record was written
levels, record  in
==============  ======  ==========================================================

The drop peaks over the two accumulators of the top row. The current reaches
each partition's M6 pins from the bumps through the M9, M8 and M7 straps and
their via stacks; where along that path it is lost was not traced in this run.
The top's share of the drop is 2.5%, and the partitions' own drop comes on top
of it, so the grid over the partitions needs more or wider straps, or more via
stacks into the partitions' pins, above the accumulators. It stands in signoff/pending.
``levels`` cannot pass while the partitions' own runs are not PASS.
