# Synthesis of one level

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
puts "synth: $design into $results"

set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first so that their time unit holds
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef -library $lef
}

# Keep every register of the source, stored with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source of this revision
set rtl_options [list -top $design]
foreach dir $::env(RTL_INCLUDE_DIRS) {
    lappend rtl_options -include $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend rtl_options -define $define
}
foreach module $::env(BLACKBOX_MODULES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Build for the core clock
synthesize

# Write the netlist and reports
write_netlist $results/synth.v
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area >> $reports/synth_cells.rpt
report_checks -path_count 20 -format full > $reports/synth_timing.rpt
report_wns >> $reports/synth_timing.rpt
report_tns >> $reports/synth_timing.rpt
puts "synth: done"
