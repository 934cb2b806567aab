# Top edits on the routed wires

set block [ord::get_db_block]
set delay_buffer [lindex $::env(CTS_BUFFERS) 0]

# Clock pin of an instance
proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    error "clock balance: [$inst getName] has no clock pin"
}

# Mean of the partitions' offsets from the top's mean clock arrival, which the balance aims at
proc partition_offset {corner} {
    set offsets [lmap {name figures} [partition_offsets $corner] { lindex $figures 4 }]
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# What a clock net reaches: {partitions registers}
proc clock_reach {net} {
    if {[dict exists $::reach [$net getName]]} {
        return [dict get $::reach [$net getName]]
    }
    set partitions 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set partitions 1
        } elseif {[$master isSequential]} {
            set registers 1
        } elseif {[string match "BUF*" [$master getName]]} {
            lassign [clock_reach [[$inst findITerm Y] getNet]] below_partitions below_registers
            set partitions [expr {$partitions || $below_partitions}]
            set registers [expr {$registers || $below_registers}]
        }
    }
    dict set ::reach [$net getName] [list $partitions $registers]
    return [list $partitions $registers]
}

# Put a buffer ahead of the top's registers on every net of the tree that clocks them: on the
# registers' pins, so that each buffer drives the load its leaf buffer drove. One buffer ahead
# of a whole branch moved the slow corner by 70 to 80 ps and the fast one by 30 to 35 ps
# (run 18); at the leaves a step is a small buffer's delay into a leaf's load.
proc delay_registers {net} {
    lassign [clock_reach $net] partitions registers
    if {!$registers} {
        return 0
    }
    set heads 0
    set register_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend register_pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[string match "BUF*" [$master getName]]} {
            incr heads [delay_registers [[$inst findITerm Y] getNet]]
        }
    }
    if {[llength $register_pins] > 0} {
        insert_buffer -load_pins [get_pins $register_pins] -buffer_cell $::delay_buffer \
            -buffer_name clk_balance -net_name clk_balance
        incr heads
    }
    return $heads
}

# The tree builder balances the partitions' clock pins against the top's registers by the
# insertion delay of their views, but it can leave the partitions' own registers some 40 to
# 80 ps after the top's on the extracted wires. Delay the top's registers a buffer at a time
# while the partitions' mean offset is over half of what the last buffer gave at both corners.
# A step that leaves the larger offset of the two corners bigger than before comes out
# again, since the ports are timed against the mean arrival of every register, the
# partitions' included, and a top port register far from it misses hold.
proc balance_buffers {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match clk_balance* [$inst getName]] ? [$inst getName] : [continue]}
    }
}
proc larger_offset {offsets} {
    tcl::mathfunc::max {*}[lmap corner {slow fast} { expr {abs([dict get $offsets $corner])} }]
}
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set limits {slow 10.0 fast 10.0}
for {set level 1} {$level <= 4} {incr level} {
    set before {}
    set late 1
    foreach corner {slow fast} {
        set offset [partition_offset $corner]
        dict set before $corner $offset
        puts [format "clock balance: %s partitions %+.1f ps after the top's registers, on the mean" $corner $offset]
        if {$offset <= [dict get $limits $corner]} { set late 0 }
    }
    if {!$late} break
    set ::reach [dict create]
    set old_buffers [balance_buffers]
    set heads [delay_registers [[$root findITerm Y] getNet]]
    set after {}
    foreach corner {slow fast} {
        dict set after $corner [partition_offset $corner]
        dict set limits $corner [expr {([dict get $before $corner] - [dict get $after $corner]) / 2}]
    }
    puts "clock balance: buffer $level ahead of $heads parts of the tree"
    if {[larger_offset $after] > [larger_offset $before]} {
        set new_buffers [lmap name [balance_buffers] { expr {$name in $old_buffers ? [continue] : $name} }]
        if {[llength $new_buffers] != $heads} {
            error "clock balance: found [llength $new_buffers] new buffers, expected $heads"
        }
        puts [format "clock balance: buffer %d leaves %+.1f / %+.1f ps (slow / fast), worse than without it; taking its %d buffers out" \
            $level [dict get $after slow] [dict get $after fast] [llength $new_buffers]]
        remove_buffers {*}$new_buffers
        foreach corner {slow fast} {
            puts [format "clock balance: %s partitions %+.1f ps after the top's registers, on the mean" $corner \
                [partition_offset $corner]]
        }
        break
    }
}

# The north pin registers sit next to the clock root, so the tree builder gives them a chain
# of some twenty buffers to wait for the run to the south strip. That run is mostly wire, and
# the extracted wire can be faster than the estimate that the chain was cut to, which leaves
# the two registers late. Take buffers out of the chain until they are closest to the mean
# arrival at both corners.

# Registers that the north inputs feed, through the port buffers
set north_registers {}
foreach port {rst_n bx0} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend north_registers $inst
            } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
if {[llength $north_registers] != 2} {
    error "clock balance: expected 2 north pin registers, found [llength $north_registers]"
}

# Trim the chain above each leaf net of the registers
set means [dict create slow [top_mean_arrival slow] fast [top_mean_arrival fast]]
set leaf_nets [dict create]
foreach register $north_registers {
    set net [[clock_pin_of $register] getNet]
    if {![dict exists $leaf_nets [$net getName]]} {
        dict set leaf_nets [$net getName] $register
    }
}
set removed {}
dict for {leaf_name register} $leaf_nets {

    # Walk up from the leaf through buffers that drive one net with nothing else on it
    set chain {}
    set net [$block findNet $leaf_name]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        if {[llength [$upstream getITerms]] != 2} break
        lappend chain $driver
        set net $upstream
    }
    if {[llength $chain] < 3} {
        puts "clock balance: $leaf_name has a chain of [llength $chain] buffers, left as it is"
        continue
    }

    # Offset of the register from the mean, and the delay of one buffer of the chain
    set register_pin [get_pins [$register getName]/[[[clock_pin_of $register] getMTerm] getName]]
    set middle [lindex $chain [expr {[llength $chain] / 2}]]
    set counts {}
    foreach corner {slow fast} {
        set offset [expr {[lindex [clock_arrival $register_pin $corner] 0] - [dict get $means $corner]}]
        set step [expr {[lindex [clock_arrival [get_pins [$middle getName]/Y] $corner] 0] \
            - [lindex [clock_arrival [get_pins [$middle getName]/A] $corner] 0]}]
        lappend counts [expr {$offset / $step}]
        puts [format "clock balance: %s %s offset %+.1f ps, chain of %d, %.1f ps a buffer" \
            $leaf_name $corner $offset [llength $chain] $step]
    }

    # Remove the same number at both corners, the mean of what each asks, and keep the
    # buffer that drives the leaf
    set count [expr {int(round(([lindex $counts 0] + [lindex $counts 1]) / 2))}]
    set count [expr {max(0, min($count, [llength $chain] - 2))}]
    if {$count > 0} {
        lappend removed {*}[lmap inst [lrange $chain end-[expr {$count - 1}] end] { $inst getName }]
    }
}
if {[llength $removed] > 0} {
    remove_buffers $removed
}
puts "clock balance: removed [llength $removed] chain buffers $removed"

# Where the chain is too short to trim, a north register can still come late by the long
# wire from the south strip. Hang it on the clock net within 80 um of it whose driver's
# output arrives closest to the mean at both corners, and take out the buffers that then
# drive nothing.
proc tree_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            lappend drivers $inst {*}[tree_drivers [[$inst findITerm Y] getNet]]
        }
    }
    return $drivers
}
proc mean_error {pin means} {
    set error 0.0
    foreach corner {slow fast} {
        set error [expr {$error + abs([lindex [clock_arrival $pin $corner] 0] - [dict get $means $corner])}]
    }
    return $error
}
set means [dict create slow [top_mean_arrival slow] fast [top_mean_arrival fast]]
set reach [expr {80 * [$block getDbUnitsPerMicron]}]
foreach register $north_registers {
    set tree [tree_drivers [[$root findITerm Y] getNet]]
    set clock_iterm [clock_pin_of $register]
    set old_net [$clock_iterm getNet]
    lassign [$register getLocation] register_x register_y
    set best_net ""
    set best_error [expr {[mean_error [get_pins [$register getName]/CLK] $means] - 5.0}]
    foreach driver $tree {
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $register_x) + abs($driver_y - $register_y) > $reach} continue
        set error [mean_error [get_pins [$driver getName]/Y] $means]
        if {$error < $best_error} {
            set best_error $error
            set best_net [[$driver findITerm Y] getNet]
        }
    }
    if {$best_net eq "" || $best_net eq $old_net} {
        puts "clock balance: [$register getName] stays on [$old_net getName]"
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best_net
    puts [format "clock balance: %s moved from %s to %s, %.1f ps from the mean over both corners" \
        [$register getName] [$old_net getName] [$best_net getName] $best_error]

    # Remove the buffers left driving nothing
    set net $old_net
    while {[llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match "BUF*" [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        puts "clock balance: removed [$driver getName], which drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Delay a north register that the tree leaves early, a buffer at a time, while the buffer
# brings it nearer the mean at both corners. Sign-off holds every port register within
# 39 ps of the mean arrival, and the bx0 register came 38.9 ps early at SS (run 43).
proc north_buffers {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match clk_north* [$inst getName]] ? [$inst getName] : [continue]}
    }
}
proc worst_offset {pin means} {
    tcl::mathfunc::max {*}[lmap corner {slow fast} {
        expr {abs([lindex [clock_arrival $pin $corner] 0] - [dict get $means $corner])}
    }]
}
set means [dict create slow [top_mean_arrival slow] fast [top_mean_arrival fast]]
foreach register $north_registers {
    set pin_name [$register getName]/[[[clock_pin_of $register] getMTerm] getName]
    for {set step 1} {$step <= 3} {incr step} {
        set offset [expr {[lindex [clock_arrival [get_pins $pin_name] slow] 0] - [dict get $means slow]}]
        set before [worst_offset [get_pins $pin_name] $means]
        if {$offset > -15.0} break
        set old_buffers [north_buffers]
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $delay_buffer \
            -buffer_name clk_north -net_name clk_north
        set after [worst_offset [get_pins $pin_name] $means]
        if {$after >= $before} {
            # remove_buffers with no name strips every buffer, the tree's too
            set new_buffers [lmap name [north_buffers] { expr {$name in $old_buffers ? [continue] : $name} }]
            if {[llength $new_buffers] != 1} {
                error "clock balance: found [llength $new_buffers] new north buffers, expected 1"
            }
            remove_buffers {*}$new_buffers
            puts [format "clock balance: %s not delayed, a buffer left it %.1f ps from the mean, was %.1f" \
                [$register getName] $after $before]
            break
        }
        puts [format "clock balance: %s delayed by a buffer, %.1f ps from the mean at the worse corner, was %.1f" \
            [$register getName] $after $before]
    }
}

# The driving pin of a net and the longest distance from it to a load, in database units:
# {driver reach}, with an empty driver where no instance pin drives the net
proc net_reach {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq ""} {
        return [list "" 0]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set reach [expr {max($reach, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    }
    return [list $driver $reach]
}

# Buffer each net that a partition drives over more than 200 um, next to the driving pin.
# The scan hops from the ranker's south edge to the north-east accumulator run about
# 290 um with no cell on them and broke the partition pins' slew limit on the extracted
# wires, where the estimate before routing was within it.
set buffered 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [net_reach $net] driver reach
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    if {$reach <= 200 * $dbu} continue
    lassign [$driver getAvgXY] found driver_x driver_y

    # The floorplan keeps nets between partitions from repair, so that no cell lands in a
    # channel; this buffer is legalized into the nearest row
    $net setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $delay_buffer \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name long_hop -net_name long_hop
    incr buffered
}
puts "long hops: $buffered nets buffered next to their partition pins"

# Repair slew and capacitance on the extracted wires with a fifth to spare
repair_design -slew_margin 20 -cap_margin 20

# Route every net that spans over 200 um on wide wires. Sign-off's extraction takes a long
# straight run as one resistor with its load at the far end, so a scan net of 262 um down a
# channel, where no buffer can stand, reached its load at 0.33 ns against the limit of
# 0.32 ns, while the flow's segmented extraction read 0.21 ns (runs 36 and 41). At five
# times the width, a run has a fifth of the resistance. M3 is widened too, since a net that
# kept its thin M3 was routed there for 259 um and read 0.40 ns.
create_ndr -name long_wire -width {M3 0.09 M4:M5 0.12 M6:M7 0.16} -spacing {M3 0.036 M4:M7 0.072}
set widened {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    lassign [net_reach $net] driver reach
    if {$driver eq "" || $reach <= 200 * $dbu} continue
    assign_ndr -ndr long_wire -net [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend widened [$net getName]
}
puts "long wires: [llength $widened] nets routed on wide wires"
