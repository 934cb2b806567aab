# Sector accumulator floorplan

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Histogram banks along the north edge, next to the ranker-facing east edge. Each is
# left unturned with its pins to the west, into a channel of its own.
set bank_width 8.36
set bank_height 33.6
set bank_channel 3.78
set banks [instances_of fakeregfile_128x64]
set bank_count [llength $banks]

# Put every bank's west edge 10 nm east of an M5 track, with a bank pitch of whole tracks.
# The bank's VDD and VSS straps start 24 nm east of its 24 nm pin stubs, and a via's M4
# reaches 23 nm each side of its track. Banks whose track lay 2 nm inside the pins, or 2 nm
# past them, got vias 1 nm too close to the straps or into them, and left the router with
# hundreds of faults; at 10 nm the via of the nearer track ends 35 nm short of the straps.
set tech [ord::get_db_tech]
set track_grid [[ord::get_db_block] findTrackGrid [$tech findLayer M5]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set bank_pitch [expr {ceil(($bank_width + $bank_channel) / $track_step - 1e-6) * $track_step}]
set pin_offset 0.010
set east_x [expr {$core_right - $bank_width - $track_origin - $pin_offset}]
set east_x [expr {floor($east_x / $track_step + 1e-6) * $track_step + $track_origin + $pin_offset}]
set index 0
foreach bank $banks {
    set x [expr {$east_x - ($bank_count - 1 - $index) * $bank_pitch}]
    place_macro_below $bank $x [expr {$core_top - $bank_height}] R0
    incr index
}

# Track buffers down the outer west edge, mirrored so that their pins face east into the logic
set track_width 16.72
set track_height 21.6
set stack_gap 0.54
set y $core_top
foreach memory [instances_of fakeram7_128x64] {
    set y [expr {$y - $track_height}]
    place_macro_below $memory $core_left $y MY
    set y [expr {$y - $stack_gap}]
}

# Ambiguous lists stacked on the north edge beside the track buffers, also facing east
set list_height 6.0
set x [expr {$core_left + $track_width + 2.16}]
set y $core_top
foreach memory [instances_of fakeram7_64x28] {
    set y [expr {$y - $list_height}]
    place_macro_below $memory $x $y MY
    set y [expr {$y - $stack_gap}]
}

# Link pins to the ranker on the east edge, below the histogram banks
lassign $::env(LINK_PIN_BAND) band_bottom band_top
place_pin_row [link_pins ""] east M4 $band_bottom $band_top

# Track and configuration inputs, clock, reset, scan and association outputs on the
# south edge, which faces the top's pin registers. The clock enters near the middle.
proc along_south {share} {
    return [expr {$::core_left + $share * $::core_width}]
}
place_pin_row [ports_with_prefix trk_] south M5 [along_south 0.03] [along_south 0.29]
place_pin_row [ports_with_prefix cfg_] south M5 [along_south 0.32] [along_south 0.45]
place_pin_row [concat [ports_with_prefix scan_in] {rst_n clk scan_en} [ports_with_prefix scan_out]] \
    south M5 [along_south 0.47] [along_south 0.57]
place_pin_row [ports_with_prefix asc_] south M5 [along_south 0.60] [along_south 0.88]
