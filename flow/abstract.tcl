# Partition abstract

source flow/common.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(ABSTRACT_VIEW)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir
puts "abstract: $design $view from $results/$stage.odb"

# Load the database
read_db $results/$stage.odb
source $::env(RC_FILE)

# Write the outline, pins and obstructions. Every layer that the partition uses is
# blocked over its whole die, so the level above routes across it on M7 only.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "abstract: wrote $out_dir/$design.lef"
    exit
}

# Drop the driving cells, which would count the clock port's driver into every arc, and
# the scan enable's case analysis, so that one view times both modes at the level above
set sdc_text [read [open $::env(SDC_FILE)]]
set kept {}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
    lappend kept $line
}
set view_sdc $out_dir/$design.$view.sdc
set file [open $view_sdc w]
puts $file [join $kept "\n"]
close $file

# Time the clock tree where the stage has one
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}

# Take extracted parasitics where the stage has them, else estimate from placement
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$view $out_dir/$design.$view.lib
puts "abstract: wrote $out_dir/$design.$view.lib"
