# Views and settings of the stages after placement

source flow/setup.tcl
source flow/reports.tcl

# Read both corners. The memories have one view, which serves both, and a partition has
# one of each corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}

# Read the constraints, with port budgets that follow the tree once it is built
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Leave the scan enable free, so that the shift paths get hold repair too
    if {[llength [get_ports -quiet scan_en]] > 0} {
        unset_case_analysis [get_ports scan_en]
    }

    # Give the memories' clock pins their own hold margin on top of the clock's
    set memory_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [memory_clock_pins $inst] {
            lappend memory_clock_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
    }
    # The memories' hold checks need 50 ps more than the clock's 8 ps at every corner. A pin's
    # uncertainty replaces the clock's there, so it carries both.
    if {[llength $memory_clock_pins] > 0} {
        set_clock_uncertainty -hold 58 $memory_clock_pins
    }
}

# Clock pins of a macro, by its Liberty
proc memory_clock_pins {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {[llength $pin] > 0 && [get_property $pin is_clock]} {
            lappend found $iterm
        }
    }
    return $found
}

# Load a saved stage with its constraints and wire values
proc load_stage {name {tree_built 1}} {
    read_db $::results/$name.odb
    source $::env(RC_FILE)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    read_constraints $tree_built
    set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
}

# Summarize a stage: area, cells, slack at both corners and the clock tree
proc report_corners {stage} {
    # core_area, counts, area, utilization and slvt_share
    set census [cell_census]
    dict with census {}

    set file [open $::reports/$stage.rpt w]
    puts $file "stage $stage"
    puts $file [format "core_area_um2 %.1f" $core_area]
    foreach kind {standard tap macro fill} {
        puts $file [format "%s_area_um2 %.1f" $kind [dict get $area $kind]]
    }
    puts $file [format "utilization_pct %.2f" $utilization]
    foreach kind {standard tap macro fill slvt clock_buffer hold_buffer} {
        puts $file "cells_$kind [dict get $counts $kind]"
    }
    puts $file [format "slvt_share_pct %.2f" $slvt_share]

    # Slack at both corners
    set summary {}
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner $corner]
        set setup_tns [sta::total_negative_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set hold_tns [sta::total_negative_slack -min -corner $corner]
        puts $file [format "setup_wns_%s_ps %.1f" $corner [expr {min(0.0, $setup)}]]
        puts $file [format "setup_worst_slack_%s_ps %.1f" $corner $setup]
        puts $file [format "setup_tns_%s_ps %.1f" $corner $setup_tns]
        puts $file [format "hold_wns_%s_ps %.1f" $corner [expr {min(0.0, $hold)}]]
        puts $file [format "hold_worst_slack_%s_ps %.1f" $corner $hold]
        puts $file [format "hold_tns_%s_ps %.1f" $corner $hold_tns]
        append summary [format ", %s setup %.1f/%.1f hold %.1f/%.1f ps" $corner $setup $setup_tns $hold $hold_tns]
    }

    # Skew and insertion delay of the tree, where there is one, with the insertion delay that
    # a macro's view gives inside it
    set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree} {
        foreach corner {slow fast} {
            report_clock_latency -include_internal_latency -corner $corner > $::reports/$stage.latency.$corner.rpt
            set latency [clock_latency_range $::reports/$stage.latency.$corner.rpt]
            puts $file [format "clock_insertion_min_%s_ps %.1f" $corner [lindex $latency 0]]
            puts $file [format "clock_insertion_max_%s_ps %.1f" $corner [lindex $latency 1]]
            puts $file [format "clock_skew_%s_ps %.1f" $corner [expr {[lindex $latency 1] - [lindex $latency 0]}]]
            append summary [format ", %s insertion %.1f..%.1f ps" $corner {*}$latency]
        }
        report_clock_skew -setup -include_internal_latency -corner slow > $::reports/$stage.skew.rpt
        report_clock_skew -hold -include_internal_latency -corner fast >> $::reports/$stage.skew.rpt
    }
    close $file

    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::reports/$stage.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $::reports/$stage.hold.rpt
    puts [format "%s: utilization %.2f%%, cells %d, SLVT %.1f%%%s" \
        $stage $utilization [dict get $counts standard] $slvt_share $summary]
    if {[info commands report_level] ne ""} {
        report_level $stage
    }
}

# Reports of the level's own, where it has them
if {[file exists flow/$design/reports.tcl]} {
    source flow/$design/reports.tcl
}

# Earliest and latest clock arrival at the sinks of the main clock, from a latency report
proc clock_latency_range {report} {
    set text [read [open $report]]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $text whole earliest latest]} {
        error "report_corners: no latency line in $report"
    }
    return [list $earliest $latest]
}

# Route in detail, and return the count of violations left in the report. A second call
# goes on from the wires of the first, and has closed the last few faults at memory pins.
proc route_in_detail {violations_file} {
    for {set call 1} {$call <= 2} {incr call} {
        file delete $violations_file
        detailed_route \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $violations_file \
            -droute_end_iter 64 \
            -verbose 1
        set violations [count_violations $violations_file]
        puts "detailed route, call $call: $violations router violations"
        if {$violations == 0} break
    }
    return $violations
}

# Count the violations in a router report
proc count_violations {violations_file} {
    set violations 0
    if {[file exists $violations_file]} {
        foreach line [split [read [open $violations_file]] "\n"] {
            if {[string match "violation type*" [string trim $line]]} {
                incr violations
            }
        }
    }
    return $violations
}
