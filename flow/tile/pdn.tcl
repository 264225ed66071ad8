# Tile power grid
source flow/tile/setup.tcl

# connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# keep M6 off the macros and off the class buses beside each class SRAM's pin edge
# pdngen cuts its straps around obstructions. These are made for the grid alone and removed
# after it, so that signal routing keeps M6 there.
set m6 [$tech findLayer M6]
set screens {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {[string match {gen_class*} [$inst getName]]} {
        # the pins are on the master's west edge, so a mirrored macro faces east
        if {[$inst getOrient] eq "MY"} {
            set x1 [expr {$x1 + $bus_gap}]
        } else {
            set x0 [expr {$x0 - $bus_gap}]
        }
    }
    lappend screens [odb::dbObstruction_create $block $m6 {*}[lmap value [list $x0 $y0 $x1 $y1] {
        ord::microns_to_dbu $value }]]
}

# lay the rails and the straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [expr {2 * [dict get $m5_strap pitch]}] \
    -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
    -offset [dict get $m6_strap offset]

# double the M5 straps over the engines, between the pin edges of the west and east SRAM columns
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set west_edge [lindex [box_microns [[$block findInst {gen_class[0].u_sram.u_macro}] getBBox]] 2]
set east_edge [lindex [box_microns [[$block findInst {gen_class[3].u_sram.u_macro}] getBBox]] 0]
set pitch [expr {2 * [dict get $m5_strap pitch]}]
set first [expr {[dict get $m5_strap offset] + [dict get $m5_strap pitch]}]
while {$core_x + $first < $west_edge} {
    set first [expr {$first + $pitch}]
}
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch $pitch -offset $first \
    -number_of_straps [expr {int(($east_edge - $core_x - $first) / $pitch)}]

# join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# build the grid and take the screens away
pdngen
foreach screen $screens {
    odb::dbObstruction_destroy $screen
}

save_stage
