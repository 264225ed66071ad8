# Tile power grid
source flow/tile/setup.tcl

# connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay the rails and the straps over the whole L
# The M6 straps also cross the macros, which block only M1 to M4, and every M6 strap is a supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# give each kind of macro its own M5 straps, joined to its M4 pins and to the M6 straps above
# The macro grids take no halo, so that the core straps run on up to the macro edges.
dict for {master pitch} $macro_m5_pitch {
    define_pdn_grid -name $master -macro -cells $master -halo 0
    add_pdn_stripe -grid $master -layer M5 -width [dict get $macro_m5_strap width] \
        -spacing [dict get $macro_m5_strap spacing] -pitch $pitch -offset [dict get $macro_m5_strap offset]
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

save_stage
