# Power grid of a partition

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
if {![info exists m5_strap_pitch]} { set m5_strap_pitch 5.4 }
if {![info exists m6_strap_pitch]} { set m6_strap_pitch 5.4 }
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Give each macro named in centred_macros its own dense, wide M5 straps, with a pair on
# its middle. Sign-off feeds a macro's current into the middle of each M4 supply pin, and
# on a short macro with few pins the path along the 0.096 um pin to the nearest regular
# strap took most of the partition's drop.
if {![info exists centred_halo]} { set centred_halo {2.0 2.0 2.0 2.0} }
if {[info exists centred_macros]} {
    foreach master_name $centred_macros {
        set master [[ord::get_db] findMaster $master_name]
        set middle [expr {[$master getWidth] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        define_pdn_grid -name ${master_name}_grid -voltage_domains CORE -macro -cells $master_name \
            -orient {R0 R180 MX MY} -halo $centred_halo
        add_pdn_stripe -grid ${master_name}_grid -layer M5 -width 0.312 -spacing 0.072 \
            -pitch 0.9 -offset [expr {fmod($middle - 0.192, 0.9)}]
        add_pdn_connect -grid ${master_name}_grid -layers {M4 M5}
        add_pdn_connect -grid ${master_name}_grid -layers {M5 M6}
    }
}

# Join each macro's M4 supply pins to the M5 straps that cross it
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Check that every supply shape and macro pin is joined
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/power_grid.$net.rpt
}
