# Top placement
source flow/top/setup.tcl

# place with each tile shown as its west half, so that the notches take cells
tiles_as_west_halves
global_placement -timing_driven -density $place_density

# buffer the large nets and mend the late paths
estimate_parasitics -placement
repair_design
repair_timing -setup

# regroup every movable cell by the hub it stands in
# The hub regions are fences to the legalizer, which would carry a cell up to a column away to a
# row that its group allows: a repair buffer or stage cell that stands in a hub but belongs to
# none, or a buffer between two hubs that took its driver's group. The boxes are widened by the
# notch halo, so that a cell in the halo counts as standing in the notch.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $notch_halo]
set hub_boxes {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend hub_boxes $group [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach {group hub_box} $hub_boxes {
        lassign $hub_box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set home $group
            break
        }
    }
    set group [$inst getGroup]
    if {$group eq $home} {
        continue
    }
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    if {$home ne "NULL"} {
        $home addInst $inst
    }
    incr moved
}
puts "place: $moved cells regrouped by the hub they stand in"

# legalize, then give the tiles their whole size back
detailed_placement
improve_placement
check_placement -verbose
tiles_whole

save_stage

# placed timing, functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
