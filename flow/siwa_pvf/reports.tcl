# Clock skew across the partition boundary

# Table of one timing type on a view's clk pin: {index values}
proc view_clock_tree_table {lib_file timing_type} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : $timing_type;" $text]
    if {$at < 0} {
        error "boundary skew: no $timing_type in $lib_file"
    }
    if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $text $at end] whole template values]} {
        error "boundary skew: no table for $timing_type in $lib_file"
    }
    set pattern [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text whole index]} {
        error "boundary skew: no template $template in $lib_file"
    }
    return [list [split $index ,] [split $values ,]]
}

# Linear interpolation in a one-dimensional table, held at its ends
proc table_value {table x} {
    lassign $table index values
    if {$x <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Rising clock arrival at a pin, midway between early and late: {mid early late}
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text whole early late]} {
        error "boundary skew: no rising clock arrival at $pin"
    }
    return [list [expr {($early + $late) / 2}] $early $late]
}

# Rising clock arrivals of the top's own registers, clock gates and macros left out, sorted
proc top_register_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend arrivals [lindex [clock_arrival $pin $corner] 0]
    }
    return [lsort -real $arrivals]
}

proc top_mean_arrival {corner} {
    set arrivals [top_register_arrivals $corner]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Offset of each partition's own registers from the top's mean, at its pin arrival plus the
# insertion delay that its view gives: {instance {pin slew insertion registers offset} ...}.
# Times are midway between the early and late derates, so the spread holds no derate. The
# view's insertion is read at the worst slew of either corner at the pin, which can
# overstate it at the fast corner by a few ps. Against flat timing of the routed levels each
# offset read up to 2 ps later at the slow corner and 6 ps later at the fast one (run 23).
proc partition_offsets {corner} {
    set view_files [expr {$corner eq "slow" ? $::env(MACRO_LIB_FILES) : $::env(FAST_MACRO_LIB_FILES)}]
    set mean [top_mean_arrival $corner]
    set offsets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set view [lsearch -inline -glob $view_files "*/$master.$corner.lib"]
        if {$view eq ""} {
            error "boundary skew: no $corner view of $master"
        }
        set pin [get_pins [$inst getName]/clk]
        set slew [get_property $pin slew_max_rise]
        set insertion [expr {([table_value [view_clock_tree_table $view min_clock_tree_path] $slew] \
            + [table_value [view_clock_tree_table $view max_clock_tree_path] $slew]) / 2}]
        set arrival [lindex [clock_arrival $pin $corner] 0]
        set inside [expr {$arrival + $insertion}]
        dict set offsets [$inst getName] [list $arrival $slew $insertion $inside [expr {$inside - $mean}]]
    }
    return $offsets
}

# Report each partition's offset and the largest, which is the figure to quote for the
# boundary; the clock balance aims at their mean
proc report_level {stage} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    set file [open $::reports/$stage.boundary.rpt w]
    set summary {}
    foreach corner {slow fast} {
        set top [top_register_arrivals $corner]
        set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
        puts $file [format "%s top_registers %d min %.1f mean %.1f max %.1f ps" $corner [llength $top] \
            [lindex $top 0] $mean [lindex $top end]]
        set worst 0.0
        dict for {name figures} [partition_offsets $corner] {
            lassign $figures arrival slew insertion inside offset
            if {abs($offset) > abs($worst)} { set worst $offset }
            puts $file [format "%s %s pin %.1f slew %.1f insertion %.1f registers %.1f offset %+.1f ps" \
                $corner $name $arrival $slew $insertion $inside $offset]
        }
        puts $file [format "%s boundary_offset_worst_ps %+.1f" $corner $worst]
        append summary [format ", %s %+.1f ps" $corner $worst]
    }
    close $file
    puts "$stage: largest offset of a partition's registers from the top's mean clock arrival$summary"
}
