# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the strip and the north rows, straps on M7 to M9 over the whole die
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Place an M8 strap of each rail every 5 um. Sign-off feeds each partition's current into
# the middle of every M6 supply pin, so it enters the top grid along the partitions' centre
# lines, and at a 20 um pitch the M7 straps carried it too far to the next M8 strap.
add_pdn_stripe -grid top_grid -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Cut pitches keep the V6 and V8 cuts of wide vias at the deck's spacing
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells {sector_acc vertex_ranker} \
    -halo {0 0 0 0}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# Model the bumps as a checkerboard of 20 um steps, so that each rail has a square grid of
# 40 um. Each bump feeds the M9 straps of its rail under its 16 um pad, one point a strap.
set bump_step 20.0
set bump_pad 16.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor($die_x / $bump_step)) - 1}]
set bump_rows [expr {int(floor($die_y / $bump_step)) - 1}]
set first_x [expr {($die_x - ($columns - 1) * $bump_step) / 2}]
set first_y [expr {($die_y - ($bump_rows - 1) * $bump_step) / 2}]
set nets {VDD VSS}
set feeds [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
foreach net_name $nets {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -unique -real $straps]
    for {set row 0} {$row < $bump_rows} {incr row} {
        set y [expr {$first_y + $row * $bump_step}]
        for {set column 0} {$column < $columns} {incr column} {
            if {[lindex $nets [expr {($row + $column) % 2}]] ne $net_name} continue
            set x [expr {$first_x + $column * $bump_step}]
            dict incr bump_count $net_name
            foreach strap_x $straps {
                if {abs($strap_x - $x) <= $bump_pad / 2} {
                    dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
}

# Write them for the sign-off configuration
set file [open $results/power_sources.toml w]
puts $file "\[power\]"
foreach net_name $nets {
    puts $file "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
    puts "power grid: $net_name fed at [llength [dict get $feeds $net_name]] points under [dict get $bump_count $net_name] bumps"
}
close $file
