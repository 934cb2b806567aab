# Clock root

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the root buffer in the north rows below the clock pin, so that the pin reaches it over a
# short wire and the buffer drives the run across the partitions to the south strip
set clock_pin [$block findBTerm clk]
set pin_x [lindex [$clock_pin getFirstPinLocation] 1]
set top_row_y 0
foreach row [$block getRows] {
    set top_row_y [expr {max($top_row_y, [[$row getBBox] yMin])}]
}
set root [insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clk_root -net_name clk_root \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($top_row_y) / $dbu}]]]
detailed_placement
set root_inst [$block findInst [get_full_name $root]]
set_dont_touch $root

# Build the tree below the root only, so that it is not buffered again
set root_net [[$root_inst findITerm Y] getNet]
set ::clock_nets [list [$root_net getName]]
set box [$root_inst getBBox]
puts [format "clock root: %s at %.3f %.3f drives %s" [$root_inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $::clock_nets]
