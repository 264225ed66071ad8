# Top power grid
source flow/top/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# bumps: a 50 um grid centred on the die, the columns alternating VDD and VSS
set columns [expr {int($die_w / $bump_pitch)}]
set rows [expr {int($die_h / $bump_pitch)}]
set bump_x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]

# rails, and M7 straps across the die, also over the tiles, whose M6 supply pins they cross
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
add_pdn_stripe -grid top -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
    -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]

# M9 under the bumps: a group of straps on each bump column, of that column's net
# Each call lays a VDD strap centred at the offset from the bump's centre, and a VSS strap
# one bump pitch further, every two pitches.
set m9_width [dict get $m9_strap width]
proc m9_shift {k} {
    expr {[dict get $::m9_strap offset] + $k * [dict get $::m9_strap pitch]}
}
for {set k 0} {$k < $m9_per_bump} {incr k} {
    set shift [m9_shift $k]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
        -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_x0 - $core_x + $shift}] -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# tiles, joined where the M7 straps cross their M6 supply pins
# The grid keeps its rails out of a block's whole box, notch included. The tiles are therefore shown
# as their west halves while the grid is built, and their own grid spans their supply pins, which
# reach into the other arm.
define_pdn_grid -name tiles -macro -cells rex_tile -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

tiles_as_west_halves
pdngen
tiles_whole

# list each net's M9 straps
proc m9_boxes {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$wire $edge] }]
            }
        }
    }
    return $boxes
}

# stop on a feed point that no strap of its net covers
# The grid generator drops M9 straps without a message where they stand 3.2 um apart.
proc on_strap {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set strap_boxes [dict create VDD [m9_boxes VDD] VSS [m9_boxes VSS]]
set uncovered {}

# feed points: one on each M9 strap of a bump, at the bump's centre
set points [open [file join $::env(STAGE_DIR) bumps.txt] w]
puts $points "# net layer x_um y_um"
for {set i 0} {$i < $columns} {incr i} {
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        for {set k 0} {$k < $m9_per_bump} {incr k} {
            set point_x [expr {$x + [m9_shift $k]}]
            puts $points [format "%s M9 %.3f %.3f" $net $point_x $y]
            if {![on_strap [dict get $strap_boxes $net] $point_x $y]} {
                lappend uncovered [format "%s (%.3f, %.3f)" $net $point_x $y]
            }
        }
    }
}
close $points
puts "pdn: $columns x $rows bumps, [expr {$columns * $rows * $m9_per_bump}] feed points"
puts "pdn: [dict size $strap_boxes] nets, [llength [dict get $strap_boxes VDD]] and [llength [dict get $strap_boxes VSS]] M9 straps, [llength $uncovered] feed points off them"
if {[llength $uncovered]} {
    error "pdn: [llength $uncovered] feed points lie on no M9 strap of their net: [lrange $uncovered 0 4]"
}

save_stage
