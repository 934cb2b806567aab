# Vertex ranker floorplan

set core_left $margin
set core_right [expr {$margin + $core_width}]

# Link pins face each accumulator at the heights of its own pins: accumulators 0 and 3 in the
# bottom row, 1 and 2 in the top row, which ends level with the ranker's top edge
lassign $::env(LINK_PIN_BAND) band_bottom band_top
set top_row [expr {$die_height - $::env(ACCUMULATOR_DIE_HEIGHT)}]
place_pin_row [link_pins 0] west M4 $band_bottom $band_top
place_pin_row [link_pins 1] west M4 [expr {$top_row + $band_bottom}] [expr {$top_row + $band_top}]
place_pin_row [link_pins 3] east M4 $band_bottom $band_top
place_pin_row [link_pins 2] east M4 [expr {$top_row + $band_bottom}] [expr {$top_row + $band_top}]

# Configuration, clock, reset, scan and vertex outputs on the south edge, toward the top's
# registers; the clock enters near the middle
proc along_south {share} {
    return [expr {$::core_left + $share * $::core_width}]
}
place_pin_row [ports_with_prefix cfg_] south M5 [along_south 0.02] [along_south 0.30]
place_pin_row [concat [ports_with_prefix scan_in] {rst_n clk scan_en} [ports_with_prefix scan_out]] \
    south M5 [along_south 0.33] [along_south 0.50]
place_pin_row [ports_with_prefix vtx_] south M5 [along_south 0.53] [along_south 0.98]
