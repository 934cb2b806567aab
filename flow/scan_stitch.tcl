# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count [llength [ports_with_prefix scan_in]]
if {$chain_count == 0 || $chain_count != [llength [ports_with_prefix scan_out]]} {
    error "scan stitch: scan_in and scan_out ports do not pair up"
}

# Give each chain one vertical band of the core. It snakes north through the band's west half
# and back south through its east half, so that its links stay short and both of its ends lie
# near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]
set splice_at_output [expr {[info exists ::env(SCAN_SPLICE)] && $::env(SCAN_SPLICE) eq "1"}]
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
set snake_row [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc snake_order {members row_height direction} {
    set rows [dict create]
    foreach member $members {
        dict lappend rows [expr {[lindex $member 2] / $row_height}] $member
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
            set line [lreverse $line]
        }
        set ordered [concat $ordered $line]
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# Remove a net that drives nothing, with every cell that only drives it, back to the ties
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set members [concat [snake_order [lrange $members 0 [expr {$half - 1}]] $snake_row increasing] \
        [snake_order [lrange $members $half end] $snake_row decreasing]]

    # Feed the first flop from the chain's input. At a level whose partitions already carry
    # the chains from scan_in to scan_out, the level's own flops go in front of each scan
    # output, after the last partition.
    if {$splice_at_output} {
        set input [port_net $block "scan_out\[$chain\]"]
    } else {
        set input [port_net $block "scan_in\[$chain\]"]
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_${chain}_net"]
        $input connect $previous
    }

    # Link each flop's output to the next one's scan input
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_net"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive the chain's output from the last flop, and remove the tie cell and port buffer
    # that drove the port before, so that no net keeps the port's name with a driver
    set output [port_net $block "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_net $old_net
    }

    # Rename a net that still carries the port's name but no longer reaches the port, as at
    # a level whose partitions drive the old net, so that no written netlist joins the two
    set old_net [$block findNet "scan_out\[$chain\]"]
    if {$old_net ne "NULL" && [$output getNet] ne $old_net} {
        $old_net rename "scan_chain_${chain}_spliced"
    }
    puts "scan stitch: chain $chain has [llength $members] flops"
}
