# Layout picture

# Read the level's views and its latest layout
set stage $::env(IMAGE_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Save the picture at a fixed width
set image $::env(IMAGE_FILE)
file mkdir [file dirname $image]
file delete -force $image
save_image -width 800 $image
if {![file exists $image]} {
    error "image: $image was not written"
}
puts "image: wrote $image from $stage.def"
