# Finish

source flow/corners.tcl
load_stage 5_2_route

# Pins of each signal net, with the place, size and turn of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Time the routed wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_route.spef
}
report_corners 6_final.routed

# Repair hold, then setup, on the extracted wires
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set pins_before [net_pins]
global_route -start_incremental

# Run the level's own edits on the extracted wires, whose nets are routed again with the
# hold repair's
if {$::env(POST_ROUTE_SCRIPT) ne ""} {
    source $::env(POST_ROUTE_SCRIPT)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Repair setup where routing or the hold buffers left less than 5 ps, which the new
# buffers' wires can lose once extracted. A level that routed with more keeps its layout.
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins were added, moved or resized, so that the router
# connects them anew, and keep the rest
set changed {}
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    lappend changed $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "finish: hold repair changed [llength $changed] nets"

# Route the changed nets
if {[llength $changed] > 0} {
    set violations [route_in_detail $reports/6_final.eco.drc.rpt]
    puts "finish: $violations router violations after the hold repair"
}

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
set violations [count_violations $violations_file]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
report_corners 6_final
# Count the signal nets of two or more pins that carry no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set file [open $reports/6_final.rpt a]
puts $file "router_violations $violations"
puts $file "unrouted_nets $unrouted"
close $file
puts "finish: $violations router violations, $unrouted unrouted nets"
if {$unrouted > 0} {
    error "finish: $unrouted signal nets have no wire"
}
if {$violations > 0} {
    error "finish: $violations router violations in $violations_file"
}
