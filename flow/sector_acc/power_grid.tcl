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

# Narrow the strap pitches over the whole partition. Sign-off feeds each memory's
# current into the middle of its M4 supply pins, and at 5.4 um the path along those
# pins and up the M5 straps to the nearest M6 strap dropped 2.2%.
set m5_strap_pitch 1.8
set m6_strap_pitch 2.7

# Give the ambiguous lists, 6 um tall with nine pins a rail, straps of their own
set centred_macros {fakeram7_64x28}

# Build the common grid around the strips, then free them for signal wires
source flow/power_grid.tcl
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
puts "power grid: M6 straps cut in front of [llength $keepouts] bank pin columns"
