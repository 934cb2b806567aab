# Top floorplan

set block [ord::get_db_block]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Width and height of an instance in um
proc size_of {inst} {
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the partitions
set accumulators [instances_of sector_acc]
set rankers [instances_of vertex_ranker]
if {[llength $accumulators] != 4 || [llength $rankers] != 1} {
    error "floorplan: expected 4 accumulators and 1 ranker, found $accumulators and $rankers"
}
lassign $accumulators acc0 acc1 acc2 acc3
set ranker [lindex $rankers 0]
lassign [size_of $acc0] acc_width acc_height
lassign [size_of $ranker] ranker_width ranker_height

# Two rows of accumulators above the south strip, with the ranker spanning both. The gap
# between the rows is the one the ranker's link pins were placed for.
set side_channel $::env(SIDE_CHANNEL)
set row_gap [expr {$ranker_height - 2 * $acc_height}]
set bottom [expr {$margin + $::env(SOUTH_STRIP)}]
set top_row [expr {$bottom + $acc_height + $row_gap}]
set ranker_x [expr {$core_left + $acc_width + $side_channel}]

# The placer rounds a mirrored block up onto the M5 tracks, so the east pair starts one
# track west of flush to stay inside the core
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set east_x [expr {$core_right - $acc_width - $m5_pitch}]

# Place them on the routing tracks, the east pair mirrored to face the ranker
place_macro -macro_name $acc0 -location [list $core_left $bottom] -orientation R0
place_macro -macro_name $acc1 -location [list $core_left $top_row] -orientation R0
place_macro -macro_name $ranker -location [list $ranker_x $bottom] -orientation R0
place_macro -macro_name $acc2 -location [list $east_x $top_row] -orientation MY
place_macro -macro_name $acc3 -location [list $east_x $bottom] -orientation MY
set dbu [$block getDbUnitsPerMicron]
foreach inst [concat $accumulators $rankers] {
    set box [[$block findInst $inst] getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" $inst [[$block findInst $inst] getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep repair off the nets that join two partitions across a channel. Their pins face each
# other, and a buffer could only go in the strip, far from both.
set partitions [concat $accumulators $rankers]
set links 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} continue
    set between 1
    foreach iterm $iterms {
        if {[[$iterm getInst] getName] ni $partitions} {
            set between 0
            break
        }
    }
    if {$between && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "floorplan: $links nets between partitions kept from repair"

# Remove the rows between the strip and the north rows, so that no top cell lands in a
# channel, where the tap step places no taps
set band_bottom [expr {round($bottom * $dbu)}]
set band_top [expr {round(($bottom + $ranker_height) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: removed $removed rows beside the partitions"

# Track streams bit-interleaved on the south edge: the valids, the lasts, then each data bit of
# streams 0 to 3 in turn
set streams {0 1 2 3}
set south_pins {}
foreach field {valid last} {
    foreach stream $streams {
        lappend south_pins trk${stream}_$field
    }
}
set track_bits [llength [ports_with_prefix trk0_data]]
for {set bit 0} {$bit < $track_bits} {incr bit} {
    foreach stream $streams {
        lappend south_pins "trk${stream}_data\[$bit\]"
    }
}

# Association streams one after another, then the vertex stream
foreach stream [concat $streams vtx] {
    set prefix [expr {$stream eq "vtx" ? "vtx" : "asc$stream"}]
    lappend south_pins ${prefix}_valid ${prefix}_last
    foreach pin [ports_with_prefix ${prefix}_data] {
        lappend south_pins $pin
    }
}
place_pin_row $south_pins south M5 [expr {$core_left + 2.0}] [expr {$core_right - 2.0}]

# Scan inputs west of the middle of the north edge, the clock at the middle, scan outputs east
set middle [expr {$core_left + $core_width / 2}]
place_pin_row [ports_with_prefix scan_in] north M5 [expr {$middle - 60.0}] [expr {$middle - 30.0}]
place_pin_row {rst_n bx0 clk scan_en} north M5 [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_pin_row [ports_with_prefix scan_out] north M5 [expr {$middle + 30.0}] [expr {$middle + 60.0}]

# Cut the north rows down to the span of the north pins, plus 10 um either side. Only the
# north pin registers, their port buffers and the clock root go there. Logic of the top row
# of partitions, whose pins lie halfway up the die, would otherwise be drawn into the north
# rows as often as into the strip, and its outputs run back across the die.
set north_xs {}
foreach pin [concat [ports_with_prefix scan_in] {rst_n bx0 clk scan_en} [ports_with_prefix scan_out]] {
    lappend north_xs [lindex [[$block findBTerm $pin] getFirstPinLocation] 1]
}
set window_left [expr {[tcl::mathfunc::min {*}$north_xs] - round(10.0 * $dbu)}]
set window_right [expr {[tcl::mathfunc::max {*}$north_xs] + round(10.0 * $dbu)}]
set north_bottom [expr {round(($bottom + $ranker_height) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $north_bottom} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set first [expr {($window_left - $row_x + $pitch - 1) / $pitch}]
    set count [expr {($window_right - $row_x) / $pitch - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$row_x + $first * $pitch}] $row_y $orient HORIZONTAL $count $pitch
}
puts [format "floorplan: north rows from %.3f to %.3f um" [expr {double($window_left) / $dbu}] [expr {double($window_right) / $dbu}]]
