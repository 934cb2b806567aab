# Placement

source flow/common.tcl
source flow/pins.tcl
source flow/reports.tcl
load_stage scan

# Place the level's own fixed cells
if {[info exists ::env(PRE_PLACE_SCRIPT)] && $::env(PRE_PLACE_SCRIPT) ne ""} {
    source $::env(PRE_PLACE_SCRIPT)
}

# Spread the cells, timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains along the first placement
source flow/scan_stitch.tcl

# Buffer the ports and the shift enable, then repair slew, load and fan-out
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net [[[ord::get_db_block] findBTerm scan_en] getNet] -buffer_cell $::env(SCAN_ENABLE_BUFFER) \
    -buffer_name scan_enable_buffer -net_name scan_enable_tree
estimate_parasitics -placement
repair_design

# Legalize, repair setup and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/power_grid.$net.rpt
}

# Report paths that miss
report_stage place
report_failing_paths -format tsv -file $reports/place.failing.tsv
save_stage placed
