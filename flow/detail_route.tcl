# Detailed route

source flow/corners.tcl
load_stage 5_1_grt
read_guides $results/5_1_grt.guide
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Route on the guides, with the thread count of the command line
set violations_file $reports/5_2_route.drc.rpt
set violations [route_in_detail $violations_file]
puts "detail route: $violations router violations"
set wiring_faults [check_wiring]
puts "detail route: $wiring_faults wiring faults"

# Report on extracted wires and save
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners 5_2_route
set file [open $reports/5_2_route.rpt a]
puts $file "router_violations $violations"
puts $file "wiring_faults $wiring_faults"
close $file
save_stage 5_2_route
if {$violations > 0} {
    error "detail route: $violations router violations in $violations_file"
}
