# Vertex ranker power grid

# Spread the M5 straps so that the outer pairs sit 0.3 um inside both core edges. At the
# common 5.4 um pitch from the west edge, the east edge of the 129.546 um core lay 5.0 um
# from the last pair, and the link registers there dropped 0.60% on VSS (run 25).
set m5_pair_width 0.312
set m5_strap_pitch [expr {round(($core_width - 2 * 0.3 - $m5_pair_width) / 24 * 1000) / 1000.0}]
puts "power grid: M5 strap pitch $m5_strap_pitch um"

source flow/power_grid.tcl
