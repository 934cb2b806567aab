# Scan flop swap

source flow/common.tcl
source flow/reports.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

# Every sequential cell must be a plain flop with a scan twin: DFFHQNxN becomes SDFHxN of the
# same threshold. Both have only QN, and SDFH stores D while SE is 0, so the polarity is kept.
set plain {}
set untwinned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match SDFH* [$master getName]]} continue
    if {[regexp {^DFFHQN(x[0-9]+)_(.*)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFH${size}_$suffix]
        if {$twin eq "NULL"} {
            lappend untwinned "[$inst getName] ([$master getName])"
        } else {
            lappend plain [list $inst $twin]
        }
    } elseif {![string match ICG* [$master getName]]} {
        lappend untwinned "[$inst getName] ([$master getName])"
    }
}
if {[llength $untwinned]} {
    error "scan swap: [llength $untwinned] flops have no scan twin, first: [lrange $untwinned 0 4]"
}
puts "scan swap: [llength $plain] flops to swap"

# Replace each flop by a new instance of its twin under the same name. The masters differ in
# pin count, so an in-place master swap is refused. Scan inputs stay open until the chains
# are stitched after global placement.
foreach pair $plain {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
global_connect

report_stage scan
save_stage scan
