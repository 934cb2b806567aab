# Stage reports

# Count and measure the cells by kind: fill and decap apart, and the share of standard cells
# that are flops, scan flops, clock gates, SLVT, clock buffers and hold buffers. The
# utilization counts standard cells, taps and macros over the core.
proc cell_census {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set counts [dict create standard 0 tap 0 macro 0 fill 0 flop 0 scan_flop 0 clock_gate 0 slvt 0 \
        clock_buffer 0 hold_buffer 0]
    set area [dict create standard 0.0 tap 0.0 macro 0.0 fill 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master isFiller] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
            set kind fill
        } else {
            set kind standard
            if {[string match "DFF*" $name]} { dict incr counts flop }
            if {[string match "SDF*" $name]} { dict incr counts scan_flop }
            if {[string match "ICG*" $name]} { dict incr counts clock_gate }
            if {[string match "*$::env(SLVT_SUFFIX)" $name]} { dict incr counts slvt }
            if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
                dict incr counts clock_buffer
            }
            if {[string match "hold*" [$inst getName]]} { dict incr counts hold_buffer }
        }
        dict incr counts $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
    set used [expr {[dict get $area standard] + [dict get $area tap] + [dict get $area macro]}]
    return [dict create core_area $core_area counts $counts area $area \
        utilization [expr {100.0 * $used / $core_area}] \
        slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts standard])}]]
}

proc report_stage {stage} {
    # core_area, counts, area, utilization and slvt_share
    set census [cell_census]
    dict with census {}

    # Time the slow corner with the constraints' derates
    estimate_parasitics -placement
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]

    set file [open $::reports/$stage.rpt w]
    puts $file "stage $stage"
    puts $file [format "core_area_um2 %.1f" $core_area]
    puts $file [format "standard_cell_area_um2 %.1f" [dict get $area standard]]
    puts $file [format "tap_area_um2 %.1f" [dict get $area tap]]
    puts $file [format "macro_area_um2 %.1f" [dict get $area macro]]
    puts $file [format "utilization_pct %.2f" $utilization]
    foreach kind {standard tap macro flop scan_flop clock_gate slvt} {
        puts $file "cells_$kind [dict get $counts $kind]"
    }
    puts $file [format "slvt_share_pct %.2f" $slvt_share]
    puts $file [format "setup_wns_ps %.1f" [expr {min(0.0, $wns)}]]
    puts $file [format "setup_worst_slack_ps %.1f" $wns]
    puts $file [format "setup_tns_ps %.1f" $tns]
    puts $file [format "hold_worst_slack_ps %.1f" $hold]
    close $file

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $::reports/$stage.hold.rpt
    puts [format "%s: utilization %.2f%%, cells %d, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps" \
        $stage $utilization [dict get $counts standard] $slvt_share [expr {min(0.0, $wns)}] $tns]
}
