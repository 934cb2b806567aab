# Finish

source flow/corners.tcl
load_stage 5_2_route

# Fill the rows around the taps, then join every supply pin
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final.power_grid.$net.rpt
}

# Write the database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v

# Check the route again and time the extracted wires at both corners
set violations_file $reports/6_final.drc.rpt
detailed_route -check_only -output_drc $violations_file
set violations 0
foreach line [split [read [open $violations_file]] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr violations
    }
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
report_corners 6_final
set file [open $reports/6_final.rpt a]
puts $file "router_violations $violations"
close $file
puts "finish: $violations router violations"
if {$violations > 0} {
    error "finish: $violations router violations in $violations_file"
}
