# Sector accumulator power grid

# Keep the M5 and M6 straps out of the strip in front of each histogram bank's pins. Each
# pin can be reached only by a via on the one M5 track beside the bank's edge, and where an
# M6 strap pair crossed that track, the pins under it could not climb to M6 and the router
# left spacing faults between their stubs. Where an M5 strap of the 1.8 um pitch crossed
# the bank's first 0.3 um, its vias onto the bank's M4 supply pins ended 38 nm from the
# signal pins' wire ends, against the 40 nm of M4.S.2 (run 16). The cut straps stay joined
# through the straps on either side.
set pin_strip_west 1.0
set pin_strip_east 0.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach bank [instances_of fakeregfile_128x64] {
    set box [[$block findInst $bank] getBBox]
    foreach layer_name {M5 M6} {
        lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
            [expr {[$box xMin] - round($pin_strip_west * $dbu)}] [$box yMin] \
            [expr {[$box xMin] + round($pin_strip_east * $dbu)}] [$box yMax]]
    }
}

# Narrow the strap pitches over the whole partition. Sign-off feeds each memory's
# current into the middle of its M4 supply pins, and at 5.4 um the path along those
# pins and up the M5 straps to the nearest M6 strap dropped 2.2%.
set m5_strap_pitch 1.8
set m6_strap_pitch 2.7

# Give the ambiguous lists, 6 um tall with nine pins a rail, straps of their own
set centred_macros {fakeram7_64x28}

# End the lists' grids 0.11 to 0.16 um from the nearest row rails above and below. With a
# 2.0 um halo, the lower list's grid ended 22 nm above a VDD rail (y = 106.65 um), the core
# straps stopped short of it, and that rail had no via up for 2 um. A clock buffer placed on
# it dropped 0.56% (run 24). The lists' bottoms sit 0.132 and 0.18 um above a rail, rails are
# 0.27 um apart, and a halo of 1.91 um puts both edges between rails.
set centred_halo {2.0 1.91 2.0 1.91}

# Build the common grid around the strips, then free them for signal wires
source flow/power_grid.tcl
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# With no M5 strap over a bank's first 0.3 um, the router climbed from a pin on the M5 track
# 38 nm inside the bank, and that via's M4 met the bank's VDD strap beside the pin. Keep M5
# wires off that part of the bank, leaving the track 10 nm west of the edge (28 nm clear)
# as the pins' only way up.
set inner_strip_west 0.030
foreach bank [instances_of fakeregfile_128x64] {
    set box [[$block findInst $bank] getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [expr {[$box xMin] + round($inner_strip_west * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round($pin_strip_east * $dbu)}] [$box yMax]
}
puts "power grid: M5 and M6 straps cut in front of [expr {[llength $keepouts] / 2}] bank pin columns"

# Draw the lists' M4 supply pins in the partition's own metal as well. The lists' M5 straps
# land on those pins with 0.312 x 0.096 um M4 vias, which merge with the pins where the
# memory is drawn with its LEF pins. Where the memory stays an empty cell, as the top's
# DRC draws the memories nested in this partition's GDS, each landing stands alone and
# breaks M4.W.3 (a vertical edge of 96 nm on a shape narrower than 481 nm; run 31). A bar
# the size of each pin, on the pin's own net, keeps the layout the same wherever the pins
# are drawn and adds no metal outside them.
set m4 [[ord::get_db_tech] findLayer M4]
set bars 0
foreach list_name [instances_of fakeram7_64x28] {
    set inst [$block findInst $list_name]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $m4} continue
                set box [$geometry getBox]
                $transform apply $box
                odb::dbSBox_create $swire $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                incr bars
            }
        }
    }
}
if {$bars == 0} {
    error "power grid: no M4 supply pin found on the lists"
}
puts "power grid: $bars M4 bars drawn over the lists' supply pins"
