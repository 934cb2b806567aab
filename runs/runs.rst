Run table
=========

Each row is one run that reached a stage at one level and revision. WNS and TNS
are setup figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs and 25 ps of uncertainty, in ps; a positive WNS column gives the worst
slack. Hold is the worst hold slack in ps. Overflow and DRC count are the global
router's overflow and the detailed router's violations. Area is the standard-cell
area in um2 (taps left out). Utilization counts cells, taps and macros over the
core. Records of the runs that decided something are in the files next to this
one.

.. csv-table::
   :header: "No.", "Level", "Rev.", "Commit", "Stage", "WNS", "TNS", "Hold", "Overflow", "DRC", "Cells", "Util. (%)", "SLVT (%)", "Area"

   "1", "sector_acc", "base", "18d19d7", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "31,643", "n/a", "n/a", "n/a"
   "1", "sector_acc", "final", "18d19d7", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "37,017", "n/a", "n/a", "n/a"
   "1", "vertex_ranker", "base", "18d19d7", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "86,317", "n/a", "n/a", "n/a"
   "1", "vertex_ranker", "final", "18d19d7", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "108,892", "n/a", "n/a", "n/a"
   "1", "siwa_pvf", "base", "2b7c043", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "2,631", "n/a", "n/a", "n/a"
   "3", "sector_acc", "base", "18d19d7", "placement", "+72.2", "0", "-30.2", "n/a", "n/a", "35,159", "54.6", "5.0", "5,832"
   "3", "sector_acc", "final", "18d19d7", "placement", "+55.3", "0", "-31.8", "n/a", "n/a", "40,619", "59.9", "6.2", "6,771"
   "3", "vertex_ranker", "base", "18d19d7", "placement", "+28.4", "0", "-31.5", "n/a", "n/a", "93,394", "44.7", "13.5", "14,717"
   "3", "vertex_ranker", "final", "18d19d7", "placement", "+24.1", "0", "-31.5", "n/a", "n/a", "120,204", "56.2", "15.0", "18,532"
   "3", "siwa_pvf", "base", "2b7c043", "placement", "+53.8", "0", "+11.0", "n/a", "n/a", "4,260", "8.7", "0.7", "685"
   "3", "siwa_pvf", "final", "2b7c043", "placement", "+112.8", "0", "+11.0", "n/a", "n/a", "4,368", "9.0", "2.0", "713"
   "4", "sector_acc", "base", "f365e13", "routed", "+17.1", "0", "+5.9", "0", "0", "41,388", "57.7", "5.3", "6,379"
   "4", "sector_acc", "final", "f365e13", "routed", "+14.6", "0", "+5.8", "0", "0", "47,195", "63.2", "6.0", "7,353"
   "4", "vertex_ranker", "base", "0407991", "routed", "+12.6", "0", "+5.3", "0 (6)", "0", "104,020", "47.4", "14.5", "15,613"
   "4", "vertex_ranker", "final", "f365e13", "routed", "+0.01", "0", "+6.4", "0 (3)", "0", "132,996", "59.5", "14.6", "19,631"
   "4", "siwa_pvf", "base", "adad6ba", "routed", "+71.2", "0", "+11.2", "0", "0", "5,410", "85.7", "1.1", "773"
   "4", "siwa_pvf", "final", "f365e13", "routed", "+128.8", "0", "+11.0", "0", "0", "5,324", "85.7", "1.9", "769"
   "11", "sector_acc", "base", "ea3df5c", "routed", "+13.1", "0", "+6.0", "0 (4)", "0", "41,882", "57.9", "6.4", "6,413"
   "11", "sector_acc", "final", "ea3df5c", "routed", "+11.7", "0", "+6.0", "0 (5)", "0", "47,248", "63.2", "7.3", "7,358"
   "11", "siwa_pvf", "base", "ea3df5c", "routed", "+135.4", "0", "+11.1", "0", "0", "5,007", "85.7", "1.2", "741"
   "11", "siwa_pvf", "final", "ea3df5c", "routed", "+110.2", "0", "+11.1", "0", "0", "5,517", "85.7", "0.3", "775"
   "16", "siwa_pvf", "base", "0bac6cb", "routed", "+105.4", "0", "+11.4", "0", "0", "5,012", "85.7", "1.2", "742"
   "16", "siwa_pvf", "final", "0bac6cb", "routed", "+110.1", "0", "+11.1", "0", "0", "5,528", "85.7", "0.3", "776"
   "18", "sector_acc", "base", "5223aae", "routed", "+15.3", "0", "+5.7", "0 (4)", "0", "41,112", "57.6", "5.0", "6,365"
   "18", "sector_acc", "final", "5223aae", "routed", "+14.9", "0", "+6.4", "0 (4)", "0", "47,071", "63.2", "7.2", "7,358"
   "18", "siwa_pvf", "base", "43f8bed", "routed", "+144.6", "0", "+12.4", "0", "0", "5,577", "85.7", "0.3", "785"
   "18", "siwa_pvf", "final", "43f8bed", "routed", "+151.0", "0", "+10.7", "0", "0", "5,111", "85.7", "0.3", "745"
   "23", "sector_acc", "base", "3c09f54", "routed", "+17.0", "0", "+6.2", "0 (6)", "0", "41,514", "56.8", "6.7", "6,417"
   "23", "sector_acc", "final", "3c09f54", "routed", "+22.5", "0", "+6.9", "0 (3)", "0", "47,449", "62.0", "6.7", "7,367"
   "23", "vertex_ranker", "base", "3c09f54", "routed", "+2.9", "0", "+6.3", "0 (1)", "0", "105,090", "48.3", "17.3", "15,781"
   "23", "vertex_ranker", "final", "3c09f54", "routed", "+5.4", "0", "+4.2", "0 (3)", "0", "132,855", "60.0", "16.8", "19,623"
   "23", "siwa_pvf", "base", "3c09f54", "routed", "+146.0", "0", "+17.8", "0 (1)", "0", "6,488", "85.8", "0.2", "858"
   "23", "siwa_pvf", "final", "3c09f54", "routed", "+114.1", "0", "+19.1", "0", "0", "6,756", "85.8", "0.3", "879"
   "38", "sector_acc", "base", "0e0f297", "routed", "+17.0", "0", "+6.3", "0 (6)", "0", "41,510", "56.8", "6.6", "6,416"
   "38", "sector_acc", "final", "0e0f297", "routed", "+22.6", "0", "+6.1", "0 (3)", "0", "47,441", "62.0", "6.7", "7,366"
   "38", "siwa_pvf", "base", "0e0f297", "routed", "+87.1", "0", "+19.5", "0", "0", "6,506", "85.8", "1.3", "863"
   "38", "siwa_pvf", "final", "0e0f297", "routed", "+147.0", "0", "+17.9", "0", "0", "6,560", "85.8", "0.8", "866"
   "42", "siwa_pvf", "base", "c7194ce", "routed", "+86.9", "0", "+19.5", "0", "0", "6,506", "85.8", "1.3", "863"
   "42", "siwa_pvf", "final", "c7194ce", "routed", "+147.0", "0", "+17.9", "0", "0", "6,560", "85.8", "0.8", "866"
   "45", "sector_acc", "base", "84f19fd", "routed", "+17.0", "0", "+6.3", "0 (6)", "0", "41,510", "56.8", "6.6", "6,416"
   "45", "sector_acc", "final", "84f19fd", "routed", "+22.6", "0", "+6.1", "0 (3)", "0", "47,441", "62.0", "6.7", "7,366"
   "45", "vertex_ranker", "base", "84f19fd", "routed", "+2.9", "0", "+6.3", "0 (1)", "0", "105,090", "48.3", "17.3", "15,781"
   "45", "vertex_ranker", "final", "84f19fd", "routed", "+5.4", "0", "+4.2", "0 (3)", "0", "132,855", "60.0", "16.8", "19,623"
   "45", "siwa_pvf", "base", "84f19fd", "routed", "+86.9", "0", "+19.5", "0", "0", "6,511", "85.8", "1.2", "864"
   "45", "siwa_pvf", "final", "84f19fd", "routed", "+147.0", "0", "+17.9", "0", "0", "6,564", "85.8", "0.8", "866"
   "56", "all six", "both", "3953ae9", "routed, GDS", "as run 45", "0", "as run 45", "0", "0", "as run 45", "as run 45", "as run 45", "as run 45"

Routed rows give the worse of the two corners for hold (the fast one), and in
brackets the global router's edges that go over the derated capacity while the
real capacity holds. Hold before the clock tree is not repaired, so the
negative hold figures of the placed partition rows are expected; their -30 to
-32 ps come from the -40 ps minimum-delay port budgets. The placed top's hold
is at the slow corner; at the fast
corner it reads -0.3 ps (base) and -0.5 ps (final) at the bx0, rst_n and trk3
pin registers. The top's utilization counts the rows of the strip and the north
rows only.

Sign-off runs
-------------

Each row is one ``signoff run`` of a level and revision: whole, or with
``--only`` where the row says so. The layout column names the run of the
table above whose layout was judged. Outlines before run 23 are the first
ones (accumulator core 148.554 um wide, ranker 130.626 um); from run 23 on
they are the sized ones.

.. csv-table::
   :header: "No.", "Level", "Rev.", "Layout", "Scope", "Minutes", "Verdict", "Cause of a failure"

   "8", "sector_acc", "base", "4", "whole", "36", "FAIL", "static drop 2.25%"
   "9", "siwa_pvf", "base", "4", "whole", "n/a", "FAIL", "static drop 5.24% / 3.58%"
   "13", "vertex_ranker", "base", "4", "whole", "95", "FAIL", "timing audits stopped at one hour"
   "14", "vertex_ranker", "base", "4", "four timing audits", "n/a", "not finished", "stopped at the session's end"
   "15", "sector_acc", "base", "11", "whole", "20", "PASS", ""
   "16", "siwa_pvf", "base", "16", "whole", "76", "FAIL", "20 M4.S.2 markers in the accumulators"
   "17", "vertex_ranker", "base", "4", "whole", "130", "PASS", ""
   "19", "sector_acc", "base", "18", "whole", "24", "PASS", ""
   "20", "siwa_pvf", "base", "18", "whole", "60", "PASS", ""
   "21", "sector_acc", "final", "18", "whole", "22", "PASS", ""
   "22", "vertex_ranker", "final", "4", "17 layout checks", "48", "PARTIAL", ""
   "24", "sector_acc", "final", "23 (first)", "whole", "23", "FAIL", "static drop 0.56% on a rail without vias"
   "25", "vertex_ranker", "final", "23 (first)", "whole, stopped", "25", "FAIL", "static drop 0.52% / 0.60% at the east edge"
   "27", "sector_acc", "final", "23", "whole", "24", "PASS", ""
   "28", "vertex_ranker", "final", "23", "whole", "73", "PASS", ""
   "31", "siwa_pvf", "final", "23", "whole", "42", "FAIL", "189 M4.W.3 markers on nested memory pins (tool row)"
   "33", "vertex_ranker", "base", "23", "whole", "60", "PASS", ""
   "34", "sector_acc", "base", "23", "whole", "16", "PASS", ""
   "35", "sector_acc", "final", "23", "drc, seeds 31 and 32", "12 each", "PARTIAL", ""
   "35", "sector_acc", "base", "23", "drc, seeds 31 and 32", "11 each", "PARTIAL", ""
   "35", "vertex_ranker", "final", "23", "drc, seed 31", "17", "PARTIAL", ""
   "35", "vertex_ranker", "base", "23", "drc, seed 31", "16", "PARTIAL", ""
   "36", "siwa_pvf", "base", "23", "whole", "38", "FAIL", "one repair buffer's input slew 0.3296 ns (0.32); drc open by the tool row"
   "39", "sector_acc", "final", "38", "whole", "10", "PASS", ""
   "40", "sector_acc", "base", "38", "whole", "10", "PASS", ""
   "41", "siwa_pvf", "final", "38", "whole", "37", "FAIL", "one channel scan net's load slew 0.3303 ns (0.32)"
   "42", "siwa_pvf", "base", "42", "electrical", "1", "PARTIAL", ""
   "42", "siwa_pvf", "final", "42", "electrical", "1", "PARTIAL", ""
   "43", "siwa_pvf", "final", "42", "whole", "n/a", "PASS", ""
   "44", "siwa_pvf", "base", "42", "whole, cut off", "n/a", "none", "machine shut down during the run"
   "46", "sector_acc", "final", "45", "whole", "22", "PASS", ""
   "47", "sector_acc", "base", "45", "whole", "19", "PASS", ""
   "48", "vertex_ranker", "final", "45", "whole", "140", "PASS", ""
   "49", "siwa_pvf", "final", "45", "clocks, slack, electrical", "2", "PARTIAL", ""
   "49", "siwa_pvf", "base", "45", "clocks, slack, electrical", "3", "PARTIAL", ""
   "50", "sector_acc", "final", "45", "drc, seeds 31 and 32", "11 and 13", "PARTIAL", ""
   "50", "sector_acc", "base", "45", "drc, seeds 31 and 32", "15 each", "PARTIAL", ""
   "50", "vertex_ranker", "final", "45", "drc, seeds 31 and 32", "30 and 31", "PARTIAL", ""
   "50", "vertex_ranker", "base", "45", "drc, seeds 31 and 32", "32 and 36", "PARTIAL", ""
   "51", "siwa_pvf", "final", "45", "whole", "82", "PASS", ""
   "51", "vertex_ranker", "base", "45", "whole, stopped", "1", "none", "stopped: could not end within the session"
   "52", "vertex_ranker", "base", "45", "whole", "100", "PASS", ""
   "53", "siwa_pvf", "base", "45", "whole", "72", "PASS", ""
   "54", "siwa_pvf", "final", "45", "drc, seed 31", "103", "PARTIAL", ""
   "54", "siwa_pvf", "base", "45", "drc, seed 31", "90", "PARTIAL", ""
   "54", "siwa_pvf", "final", "45", "drc, seed 32, stopped", "52", "none", "stopped so that the other runs could end in time"
   "55", "sector_acc", "final", "45", "whole, --release", "21", "PASS", ""
   "55", "siwa_pvf", "final", "45", "whole, --release", "82", "PASS", ""
   "56", "sector_acc", "base", "56", "whole, --release", "19", "PASS", ""
   "56", "vertex_ranker", "base", "56", "whole, --release", "124", "PASS", ""
   "56", "siwa_pvf", "base", "56", "whole, --release", "72", "PASS", ""
   "56", "sector_acc", "final", "56", "whole, --release", "23", "PASS", ""
   "57", "siwa_pvf", "base", "n/a, RTL only", "lock, design, bench", "1", "PARTIAL", ""
   "57", "siwa_pvf", "final", "n/a, RTL only", "lock, design, bench", "1", "PARTIAL", ""
   "57", "sector_acc", "base", "n/a, RTL only", "mutants", "2", "PARTIAL", ""
   "57", "vertex_ranker", "base", "n/a, RTL only", "mutants", "9", "PARTIAL", ""
   "57", "siwa_pvf", "base", "n/a, RTL only", "mutants", "12", "PARTIAL", ""
   "57", "sector_acc", "base", "CI at fc2cd0c", "gatesim", "5", "PARTIAL", ""
   "57", "sector_acc", "final", "CI at fc2cd0c", "gatesim", "5", "PARTIAL", ""
   "57", "vertex_ranker", "base", "CI at fc2cd0c", "gatesim", "8", "PARTIAL", ""
   "57", "vertex_ranker", "final", "CI at fc2cd0c", "gatesim", "9", "PARTIAL", ""
   "57", "siwa_pvf", "base", "CI at fc2cd0c", "gatesim", "1", "PARTIAL", ""
   "57", "siwa_pvf", "final", "CI at fc2cd0c", "gatesim", "1", "PARTIAL", ""
