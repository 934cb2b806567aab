# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set out_dir $::env(FLAT_TIMING_DIR)
file mkdir $out_dir

# Stop on anything that cannot be read
proc require_file {path} {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        error "flat timing: cannot read $path"
    }
    return $path
}

# Check every level's final netlist and parasitics
set level_dirs [dict create]
foreach {level dir} $::env(FLAT_LEVEL_DIRS) {
    require_file $dir/6_final.v
    require_file $dir/6_final.spef
    dict set level_dirs $level $dir
}
if {![dict exists $level_dirs $top]} {
    error "flat timing: no folder for the top $top"
}
require_file $::env(SDC_FILE)
puts "flat timing: levels [dict keys $level_dirs]"

# Read the cells and memories, their LEF for the physical cells such as taps, and their
# Liberty at both corners
read_lef [require_file $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF_FILES) $::env(FLAT_MACRO_LEF_FILES)] {
    read_lef [require_file $lef]
}
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
    read_liberty -corner slow [require_file $lib]
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
    read_liberty -corner fast [require_file $lib]
}

# Read every level's netlist and link the top with its hierarchy
dict for {level dir} $level_dirs {
    read_verilog $dir/6_final.v
}
link_design -hier $top

# Find the copies of each partition in the top's netlist
set copies [dict create]
set channel [open [dict get $level_dirs $top]/6_final.v]
set netlist [read $channel]
close $channel
dict for {level dir} $level_dirs {
    if {$level eq $top} continue
    foreach {whole instance} [regexp -all -inline -line "^\\s*$level\\s+(\\S+)\\s*\\(" $netlist] {
        set instance [string trimleft $instance \\]
        dict lappend copies $level $instance
        if {[llength [get_pins -quiet $instance/*]] == 0 || [llength [get_cells -quiet $instance/*]] == 0} {
            error "flat timing: $instance of $level has no pins or cells, the netlist of $level did not link"
        }
    }
    if {![dict exists $copies $level]} {
        error "flat timing: $top has no copy of $level"
    }
}
puts "flat timing: copies $copies"

# Every cell must have a timing view or be a physical cell
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set lib_cell [get_lib_cells -quiet [get_property $cell ref_name]]
    if {[llength $lib_cell] == 0 && ![string match "TAPCELL*" [get_property $cell ref_name]]} {
        error "flat timing: [get_full_name $cell] of [get_property $cell ref_name] has no timing view"
    }
}

# Read each level's parasitics at both corners, a partition's under each copy
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $level_dirs $top]/6_final.spef
    dict for {level instances} $copies {
        foreach instance $instances {
            read_spef -corner $corner -path $instance [dict get $level_dirs $level]/6_final.spef
        }
    }
}

# Every driver with a load must have parasitics. Tie cells and outputs that drive nothing,
# such as unread memory bits, have none in any file.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation whole listed]} {
    error "flat timing: no count of unannotated drivers from report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        error "flat timing: cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing [get_full_name $pin]
    }
}
set annotation_file [open $out_dir/annotation.rpt w]
puts $annotation_file $annotation
puts $annotation_file "Drivers with loads and without parasitics: [llength $missing]"
puts $annotation_file [join $missing "\n"]
close $annotation_file
if {[llength $missing] > 0} {
    error "flat timing: [llength $missing] drivers with loads have no parasitics, listed in $out_dir/annotation.rpt"
}
puts "flat timing: every driver with a load has parasitics, $listed without loads have none"

# Read the top's constraints behind the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Check the constraints before the exception below, which leaves the hops' ends open
with_output_to_variable unclocked {check_setup -unconstrained_endpoints -no_clock}
if {[regexp {\d+} $unclocked count] && $count > 0} {
    puts $unclocked
    error "flat timing: endpoints without constraints or registers without a clock"
}

# The top's constraints cut the scan hops into the partitions at the partitions' scan_in pins,
# which end those paths only in a partition's timing view. Here the pins lie inside the path,
# so give the same exception through them.
set scan_hops {}
dict for {level instances} $copies {
    foreach instance $instances {
        set pins [get_pins -quiet $instance/scan_in*]
        if {[llength $pins] == 0} {
            error "flat timing: $instance has no scan_in pins"
        }
        lappend scan_hops {*}$pins
    }
}
set_false_path -through $scan_hops

# Worst slack of each check at both corners, in the whole design and across each boundary
set summary [open $out_dir/flat_timing.rpt w]
set failures 0
proc record {file name value} {
    puts $file [format "%-40s %9.1f" $name $value]
    puts [format "flat timing: %-40s %9.1f ps" $name $value]
    return [expr {$value < 0 ? 1 : 0}]
}
foreach corner {slow fast} {
    foreach {check path_delay} {setup max hold min} {
        set slack [sta::worst_slack -$path_delay -corner $corner]
        incr failures [record $summary ${check}_worst_slack_${corner}_ps $slack]
        report_checks -path_delay $path_delay -corner $corner -group_path_count 20 -format full_clock_expanded \
            > $out_dir/$check.$corner.rpt
    }
}

# Clock arrival at the registers of each copy against the top's own, midway between the
# early and late derates. This is the offset into the partitions that the top's clock balance
# aims at, and the figure that its estimates from the partitions' views are held to.
proc clock_arrival_mid {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text whole early late]} {
        error "flat timing: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set name [get_full_name $pin]
    set group $top
    dict for {level instances} $copies {
        foreach instance $instances {
            if {[string first "$instance/" $name] == 0} { set group $instance }
        }
    }
    dict lappend groups $group $pin
}
set offsets [open $out_dir/clock_offset.rpt w]
foreach corner {slow fast} {
    set means [dict create]
    dict for {group pins} $groups {
        set step [expr {max(1, [llength $pins] / 400)}]
        set arrivals {}
        for {set index 0} {$index < [llength $pins]} {incr index $step} {
            lappend arrivals [clock_arrival_mid [lindex $pins $index] $corner]
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $group $mean
        puts $offsets [format "%s %-10s registers %6d sampled %4d min %.1f mean %.1f max %.1f ps" $corner $group \
            [llength $pins] [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
    }
    set top_mean [dict get $means $top]
    dict for {group mean} $means {
        if {$group eq $top} continue
        puts $offsets [format "%s %-10s offset %+.1f ps" $corner $group [expr {$mean - $top_mean}]]
        puts [format "flat timing: %s %s registers %+.1f ps from the top's mean clock arrival" $corner $group \
            [expr {$mean - $top_mean}]]
    }
}
close $offsets

# Paths into and out of each copy, the channels between partitions among them
dict for {level instances} $copies {
    foreach instance $instances {
        set inputs [get_pins $instance/* -filter "direction == input"]
        set outputs [get_pins $instance/* -filter "direction == output"]
        foreach {side pins} [list into $inputs out_of $outputs] {
            if {[llength $pins] == 0} {
                error "flat timing: $instance has no $side pins"
            }
            foreach corner {slow fast} {
                foreach {check path_delay} {setup max hold min} {
                    set paths [find_timing_paths -through $pins -path_delay $path_delay -corner $corner]
                    if {[llength $paths] == 0} {
                        puts $summary [format "%-40s %9s" ${check}_${side}_${instance}_${corner}_ps none]
                        continue
                    }
                    set slack [get_property [lindex $paths 0] slack]
                    incr failures [record $summary ${check}_${side}_${instance}_${corner}_ps $slack]
                    report_checks -through $pins -path_delay $path_delay -corner $corner -format full_clock_expanded \
                        > $out_dir/$check.$side.$instance.$corner.rpt
                }
            }
        }
    }
}
close $summary

if {$failures > 0} {
    error "flat timing: $failures checks with negative slack, in $out_dir/flat_timing.rpt"
}
puts "flat timing: no negative slack"
