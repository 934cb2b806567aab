# Views and settings shared by the layout stages

source flow/setup.tcl

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# Load a saved stage with its constraints and wire values
proc load_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::env(RC_FILE)
    set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
}

# Instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place a macro with its bottom on the M4 track pitch, rounding down, since the placer rounds
# the height to that pitch and can push a macro on the north edge out of the core
proc place_macro_below {name x y orientation} {
    set tech [ord::get_db_tech]
    set pitch [expr {double([[$tech findLayer M4] getPitch]) / [$tech getDbUnitsPerMicron]}]
    set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Ports whose names begin with a prefix, with bus bits in index order
proc ports_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match "${prefix}*" $name]} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}
