# Layout picture

# Read the level's views and its latest layout
set stage $::env(IMAGE_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Leave the supply wiring out on request, because the mesh covers partitions, macros,
# channels and pins alike. The wires are removed from this session's copy of the layout,
# since the display controls that would hide them work only with a window.
if {[info exists ::env(IMAGE_NO_POWER)] && $::env(IMAGE_NO_POWER) == 1} {
    set supply_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} continue
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        lappend supply_nets [$net getName]
    }
    if {[llength $supply_nets] == 0} {
        error "image: no power or ground wiring to leave out"
    }
    puts "image: left out the wiring of [join $supply_nets {, }]"
}

# Save the picture at a fixed width
set image $::env(IMAGE_FILE)
file mkdir [file dirname $image]
file delete -force $image
save_image -width 800 $image
if {![file exists $image]} {
    error "image: $image was not written"
}
puts "image: wrote $image from $stage.def"
