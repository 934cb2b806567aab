# Design, folders and physical views that every layout stage reads first

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}

# Save a stage as a database and as DEF
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "saved $name"
}
