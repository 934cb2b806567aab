# Detailed route

source flow/corners.tcl
load_stage 5_1_grt
read_guides $results/5_1_grt.guide
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Route on the guides, with the thread count of the command line
set violations_file $reports/5_2_route.drc.rpt
file delete $violations_file
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $violations_file \
    -droute_end_iter 64 \
    -verbose 1

# Count what the router left; routing fails on any
set violations 0
if {[file exists $violations_file]} {
    foreach line [split [read [open $violations_file]] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
}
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
