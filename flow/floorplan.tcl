# Floorplan

source flow/common.tcl
source flow/pins.tcl
source flow/reports.tcl

# Read the netlist
read_verilog $results/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# Size die and core on the row and site grid
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Place macros and pins as the level wants them
source $::env(LEVEL_FLOOR_PLAN)

# Cut rows around macros and put in taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# Build the power grid, the level's own where it has one
set power_grid flow/$design/power_grid.tcl
if {![file exists $power_grid]} {
    set power_grid flow/power_grid.tcl
}
source $power_grid

report_stage floorplan
save_stage floorplan
