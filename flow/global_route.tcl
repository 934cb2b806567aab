# Global route

source flow/corners.tcl
load_stage 4_cts

# Route signals and clocks on M2 to M6, with room kept on the crowded lower layers
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, then repair timing on the routed wires and update the routes
set congestion $reports/5_1_grt.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt.first
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

# Count the gcell edges over their adjusted capacity that the congestion report lists
set overflow 0
if {[file exists $congestion]} {
    foreach line [split [read [open $congestion]] "\n"] {
        if {[string match "*violation type*" $line] || [string match "*Overflow*" $line]} {
            incr overflow
        }
    }
}
puts "global route: $overflow overflow markers"

# Check antennas. ASAP7's technology LEF has no antenna rules, so nothing can be found here,
# and the check stays only to catch a kit that has them.
set antennas [check_antennas -report_file $reports/5_1_grt.antenna.rpt]
puts "global route: $antennas antenna violations (the technology LEF has no antenna rules)"

# Report and save with the guides
estimate_parasitics -global_routing
report_corners 5_1_grt
set file [open $reports/5_1_grt.rpt a]
puts $file "overflow_markers $overflow"
puts $file "antenna_violations $antennas"
close $file
write_guides $results/5_1_grt.guide
save_stage 5_1_grt
