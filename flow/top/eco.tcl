# Top ECO: the release 1.1 tile under the release 1.0 top

# read the release 1.0 top with the changed tile's timing views at every corner
# The tile's pins and outline are those of release 1.0, so the top's database keeps its tile master.
set ::env(CORNERS) {slow typical fast}
source flow/top/back_end.tcl
set stage_dir $::env(STAGE_DIR)
set base [file join $stage_dir $::env(DESIGN)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set cells [llength [$block getInsts]]

# give the tile master the obstructions of the changed tile's abstract that it lacks
# The ECO's new wires inside the tile show in its abstract as new obstructions. Added to the master,
# they let the router's check find any top wire that now runs into the tile's metal.
set tile_master [[ord::get_db] findMaster rex_tile]
set known {}
foreach box [$tile_master getObstructions] {
    dict set known [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set input [open $::env(ECO_TILE_LEF)]
set in_obstructions 0
set layer ""
set added 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        if {![dict exists $known [list $layer {*}$box]]} {
            odb::dbBox_create $tile_master [$tech findLayer $layer] {*}$box
            dict set known [list $layer {*}$box] 1
            incr added
        }
    }
}
close $input
puts "eco: $added obstructions of the changed tile added to its master"

# check the top's routes against the changed tile
set drc_report [file join $stage_dir eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [count_router_violations $drc_report]
puts "eco: $violations router violations against the changed tile, [check_wiring] wiring faults"

# route again each top net that meets the tile's new metal, on its own guides, with every cell in place
set rerouted {}
if {$violations} {
    set input [open $drc_report]
    while {[gets $input line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {[$block findNet $name] ne "NULL" && [lsearch -exact $rerouted $name] < 0} {
                lappend rerouted $name
            }
        }
    }
    close $input
    foreach name $rerouted {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -output_drc [file join $stage_dir eco_route_drc.rpt] -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    detailed_route -check_only -output_drc $drc_report
    set violations [count_router_violations $drc_report]
    puts "eco: [llength $rerouted] top nets routed again ([join $rerouted { }]), $violations router violations left"
    if {$violations} {
        error "eco: $violations router violations are left against the changed tile, see $drc_report"
    }
}

# time every mode at every corner on extracted parasitics, with the new views
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
reread_constraints
report_scenes "eco "
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {func_slow bist_slow shift_slow} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end -digits 1
}
foreach scene {func_fast bist_fast shift_fast} {
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1
}

# list the repairs that the new views call for
# The top keeps its netlist and placement, so a miss here stops the stage rather than adding cells.
set misses {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        set slack [sta::worst_slack_scene $scene $side]
        if {$slack < 0} {
            lappend misses [format "%s %s %.1f ps" [$scene name] [dict get {max setup min hold} $side] [expr {1e12 * $slack}]]
        }
    }
}
puts "eco: [llength $misses] timing misses with the changed tile, $cells cells unchanged, [llength $rerouted] nets routed again"
if {[llength $misses]} {
    error "eco: the changed tile's views call for repairs at the top: [join $misses {, }]"
}

# save the top, its netlist and its parasitics for each corner
save_stage
write_verilog $base.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
    write_spef ${base}_$corner.spef
}

report_scan_enable

# stream the layout with the cells' and the changed tile's own layouts
# The SRAMs inside the tile have no layout and stay black boxes.
puts [exec $::env(PYTHON_EXE) flow/top/merge_gds.py --def $base.def --tech $::env(KLAYOUT_TECH) \
    --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(TILE_LEF) --gds {*}$::env(CELL_GDS) \
    --block rex_tile $::env(TILE_GDS) --allow-empty {^fake} --top $::env(DESIGN) --out $base.gds]
