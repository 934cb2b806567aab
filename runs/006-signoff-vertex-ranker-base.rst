Run 6: sign-off run of vertex_ranker base
=========================================

``signoff run signoff/vertex_ranker.toml`` ran on the routed base revision of
the ranker (layout of commit 11772e0, RTL of b7c7a76, cases of b9606bf) with
three cores, beside other work on the machine. It was started under a
two-hour time-out of the command line, which ended it before its last checks
had reported, so it gave no verdict. What it had reported by then:

==============  ======  ===========  ==========================================
Check           Result  Time (s)     Note
==============  ======  ===========  ==========================================
lock            PASS    0
design          PASS    117
size            PASS    135
structure       FAIL    175          114 unread inputs; 8 scan_out nets with
                                     two drivers
crossings       PASS    506          one clock domain
equiv           PASS    607          scan_en held at 0
placement       PASS    908
grid            PASS    1147
lvs             PASS    1416         metal and vias traced to the cells' pins
rtl             PASS    2708
bench           PASS    3452         tested through the top's bench
power           PASS    3565
coverage        PASS    4140
electrical      PASS    4422
parasitics      PASS    4431
slack           PASS    4443         30 of 30 items, both modes and corners
corners         PASS    4443
ir              PASS    4988         within the partition's 0.5% share
routing         PASS    5622
gatesim         PASS    6771         24 of 24 items
drc, clocks,    not     n/a          still running at the time-out
sdc, mutants,   reported
constrained,
exceptions
==============  ======  ===========  ==========================================

Both failures of ``structure`` were mended, not waived. The 114 unread inputs
are bits that the specification leaves unused (spare bits of the ambiguous
entry, configuration bits above the ranker's fields, and in the base revision
the prompt fields that keep their final-revision pins); they are now listed
under ``[[allow]]`` with their reasons (commit 78161b2). The eight scan_out
nets with two drivers came from the scan stitch, which moved each scan_out
port to its chain but left the tie cell and port buffer that had driven it on a
net that kept the port's name; the stitch now removes them (commit 36c2698).

The layout was then built again with those fixes and the hold repair after
routing, and the checks that had not reported, together with ``structure``,
were run on it (run 7).
