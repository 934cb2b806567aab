# Sector accumulator power grid

# Keep the M6 straps out of the strip in front of each histogram bank's pins. Each pin can
# be reached only by a via on the one M5 track beside the bank's edge, and where a strap pair
# crossed that track, the pins under it could not climb to M6 and the router left spacing
# faults between their stubs. The cut straps stay joined through the M5 straps.
set pin_strip_west 1.0
set pin_strip_east 0.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set keepouts {}
foreach bank [instances_of fakeregfile_128x64] {
    set box [[$block findInst $bank] getBBox]
    lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - round($pin_strip_west * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round($pin_strip_east * $dbu)}] [$box yMax]]
}

# Build the common grid around the strips, then free them for signal wires
source flow/power_grid.tcl
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
puts "power grid: M6 straps cut in front of [llength $keepouts] bank pin columns"
