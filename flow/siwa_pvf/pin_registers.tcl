# North pin registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Top row of the north rows
set top_row {}
foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
        set top_row $row
    }
}
set row_y [[$top_row getBBox] yMin]
set site_width [[$top_row getSite] getWidth]

# True if a cell of this width at x in the top row overlaps a cell there already
proc row_taken {x width} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] == $::row_y && [$box xMin] < $x + $width && [$box xMax] > $x} {
            return 1
        }
    }
    return 0
}

# Fix the register that each north input feeds in the top row, below its pin, so that
# the pin reaches it over a short wire and the rest of the pipeline goes to the strip
foreach port {rst_n bx0} {
    set bterm [$block findBTerm $port]
    set registers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend registers [$iterm getInst]
        }
    }
    if {[llength $registers] != 1} {
        error "pin registers: $port feeds [llength $registers] registers, expected one"
    }
    set register [lindex $registers 0]
    set pin_x [lindex [$bterm getFirstPinLocation] 1]
    set width [[$register getMaster] getWidth]
    set x [expr {($pin_x / $site_width) * $site_width}]
    while {[row_taken $x $width]} {
        set x [expr {$x + $site_width}]
    }
    $register setOrient [$top_row getOrient]
    $register setLocation $x $row_y
    $register setPlacementStatus FIRM
    puts [format "pin registers: %s at %.3f %.3f for %s" [$register getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] $port]
}
