# Constraint check of one mode on the placed design

source flow/common.tcl
read_db $results/placed.odb
source $::env(RC_FILE)
set sdc constraints/$design.$::env(MODE).sdc
read_sdc $sdc
puts "check constraints: $sdc"
set misses 0

# Find every object that the constraints name
set text [read [open $sdc]]
foreach {whole command patterns} [regexp -all -inline {(get_ports|get_clocks|get_lib_cells)\s+(\{[^\}]*\}|[^\]\s]+)} $text] {
    foreach pattern [string trim $patterns "{}"] {
        if {[llength [$command -quiet $pattern]] == 0} {
            puts "check constraints: $command $pattern matches nothing"
            incr misses
        }
    }
}

# Look for clocks, loops and unconstrained endpoints
set setup_report [file join $reports check_setup.$::env(MODE).rpt]
check_setup -verbose > $setup_report
set issues {}
set expected 0
foreach line [split [string trim [read [open $setup_report]]] "\n"] {
    set known 0
    foreach id $::env(SETUP_CHECK_EXPECTED) {
        if {[string first $id $line] >= 0} {
            set known 1
        }
    }
    if {$known} {
        puts "check constraints: expected at a level with partitions: $line"
        incr expected
    } elseif {[string trim $line] ne ""} {
        lappend issues $line
    }
}
set issues [join $issues "\n"]
if {$issues ne ""} {
    puts "check constraints: check_setup reports\n$issues"
    incr misses
}

if {$misses} {
    error "check constraints: $misses problems in $sdc"
}
puts "check constraints: $sdc is clean"
