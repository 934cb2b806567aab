# Pin placement shared by the levels

# Pin shapes are 0.3 um long, as wide as the layer's wire
set pin_length 0.3

# Place pins in order along one die edge, spread evenly from one point of the edge to another.
# Points count along x on the south and north edges and along y on the west and east edges.
proc place_pin_row {pins edge layer from to} {
    set count [llength $pins]
    if {$count == 0} {
        error "place_pin_row: no pins for $edge $from-$to"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {double([$tech_layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_right [expr {double([$die xMax]) / $dbu}]
    set die_top [expr {double([$die yMax]) / $dbu}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        switch $edge {
            south { set location [list $along 0]; set size [list $width $::pin_length] }
            north { set location [list $along $die_top]; set size [list $width $::pin_length] }
            west  { set location [list 0 $along]; set size [list $::pin_length $width] }
            east  { set location [list $die_right $along]; set size [list $::pin_length $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Accumulator-to-ranker pins in the order they take up the edge, from the bottom. An
# accumulator names them hist_start and so on, the ranker hist0_start for accumulator 0.
proc link_pins {block_prefix} {
    set pins {}
    foreach group {amb sum cand hist} {
        foreach pin [ports_with_prefix "${group}${block_prefix}_"] {
            lappend pins $pin
        }
    }
    return $pins
}
