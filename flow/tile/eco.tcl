# Tile ECO: the BIST select registered at each SRAM

# read the release 1.0 tile at both corners, with no scenes until the netlist holds the new registers
# The ECO's constraints name the wrapper registers, which the release 1.0 database does not have.
set eco_modes $::env(SDC_MODES)
set ::env(SDC_MODES) {}
source flow/tile/back_end.tcl
set ::env(SDC_MODES) $eco_modes
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir $::env(STAGE_DIR)
set units [$block getDbUnitsPerMicron]

# name the SRAM wrappers by their macros
set wrappers {}
foreach inst [$block getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
        set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
        dict set wrappers $wrapper $inst
    }
}
if {[dict size $wrappers] != 6} {
    error "eco: [dict size $wrappers] SRAMs found, 6 expected"
}
set macro_wrapper {}
dict for {wrapper macro} $wrappers {
    dict set macro_wrapper [$macro getName] $wrapper
}

# set the fillers aside, to give back every one that no new cell covers
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco: [llength $fillers] fillers set aside"

# open an incremental routing session for the edits
global_route -start_incremental

# record the release 1.0 cells, which stay where they are
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
}
set touched_nets {}
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

# trace the controller's select tree through its buffers and inverters
# Each leaf pin keeps the parity of the inverters between it and the select register's QN.
set select_register [$block findInst {u_bist.select_q$_DFF_P_}]
if {$select_register eq "NULL"} {
    error "eco: the BIST controller's select register is missing"
}
set select_net [[$select_register findITerm QN] getNet]
set tree_nets [dict create [$select_net getName] 0]
set tree_cells {}
set leaf_pins {}
set pending [list $select_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set parity [dict get $tree_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            dict set tree_cells [$inst getName] $inst
            set output [[$inst findITerm Y] getNet]
            dict set tree_nets [$output getName] [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            lappend pending $output
        } else {
            lappend leaf_pins $iterm
        }
    }
}
puts "eco: select tree of [dict size $tree_cells] buffers and inverters, [llength $leaf_pins] leaf pins"

# find the cells that depend on the select, up to the SRAM pins and the registers
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" || [string match fake* [[$inst getMaster] getName]]}
}
set dependent {}
set pending {}
foreach iterm $leaf_pins {
    set inst [$iterm getInst]
    if {![is_register $inst] && ![dict exists $dependent [$inst getName]]} {
        dict set dependent [$inst getName] $inst
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_register $load] && ![dict exists $dependent [$load getName]]} {
                dict set dependent [$load getName] $load
                lappend pending $load
            }
        }
    }
}

# give each dependent cell the SRAMs that it reaches, with the mean place of their pins
# A cell that also reaches a register or a port keeps serving it, as the controller's logic does.
proc reach {name} {
    global dependent reach_of macro_wrapper
    if {[dict exists $reach_of $name]} {
        return [dict get $reach_of $name]
    }
    set result {}
    foreach net [output_nets [dict get $dependent $name]] {
        if {[llength [$net getBTerms]]} {
            dict set result register {0 0 0}
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $macro_wrapper [$load getName]]} {
                lassign [$iterm getAvgXY] found x y
                set parts [list [list [dict get $macro_wrapper [$load getName]] [list $x $y 1]]]
            } elseif {[is_register $load]} {
                set parts [list [list register {0 0 0}]]
            } else {
                set parts {}
                dict for {target sums} [reach [$load getName]] {
                    lappend parts [list $target $sums]
                }
            }
            foreach part $parts {
                lassign $part target sums
                if {[dict exists $result $target]} {
                    dict set result $target [lmap a [dict get $result $target] b $sums { expr {$a + $b} }]
                } else {
                    dict set result $target $sums
                }
            }
        }
    }
    dict set reach_of $name $result
    return $result
}
set reach_of {}
set shared 0
dict for {name inst} $dependent {
    if {[dict size [reach $name]] > 1} {
        incr shared
    }
}
puts "eco: [dict size $dependent] cells depend on the select, $shared of them serve more than one SRAM or a register"

# choose the cell that each SRAM's path takes: the cell itself for the nearest SRAM, a copy for the others
proc wrapper_distance {inst target} {
    lassign [$inst getLocation] x y
    lassign [dict get $::reach_of [$inst getName] $target] sum_x sum_y count
    expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}
}
set owner {}
dict for {name inst} $dependent {
    set targets [dict get $reach_of $name]
    if {[dict exists $targets register]} {
        dict set owner $name register
        continue
    }
    set best ""
    foreach target [lsort [dict keys $targets]] {
        if {$best eq "" || [wrapper_distance $inst $target] < [wrapper_distance $inst $best]} {
            set best $target
        }
    }
    dict set owner $name $best
}

# add each wrapper's select register beside its SRAM's pins, with an inverter for its data input
# SDFH has only QN: the inverter gives the register the controller's select, so that its QN follows
# the controller's QN a cycle later.
set register_master [$select_register getMaster]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set scan_enable_net [[$select_register findITerm SE] getNet]
set new_cells {}
set wrapper_select {}
set wrapper_register {}
dict for {wrapper macro} $wrappers {
    set clock_pin [$macro findITerm clk]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$macro findITerm wclk]
    }
    set register [odb::dbInst_create $block $register_master "$wrapper.select_q\$_DFF_P_"]
    set inverter [odb::dbInst_create $block $inverter_master "$wrapper.select_inverter"]
    set data_net [odb::dbNet_create $block "$wrapper.select_d"]
    set output_net [odb::dbNet_create $block "$wrapper.select_n"]
    [$inverter findITerm A] connect $select_net
    [$inverter findITerm Y] connect $data_net
    [$register findITerm D] connect $data_net
    [$register findITerm CLK] connect [$clock_pin getNet]
    [$register findITerm SE] connect $scan_enable_net
    [$register findITerm QN] connect $output_net
    foreach net [list $select_net $data_net $output_net [$clock_pin getNet] $scan_enable_net] {
        touch $net
    }
    dict set wrapper_select $wrapper 0 $output_net
    dict set wrapper_register $wrapper $register
    lappend new_cells $register $inverter
}

# give each wrapper's select in both polarities
proc wrapper_select_net {wrapper parity} {
    global block inverter_master new_cells wrapper_select
    if {![dict exists $wrapper_select $wrapper $parity]} {
        set inverter [odb::dbInst_create $block $inverter_master "$wrapper.select_true"]
        set net [odb::dbNet_create $block "$wrapper.select"]
        [$inverter findITerm A] connect [dict get $wrapper_select $wrapper 0]
        [$inverter findITerm Y] connect $net
        touch $net
        lappend new_cells $inverter
        dict set wrapper_select $wrapper $parity $net
    }
    dict get $wrapper_select $wrapper $parity
}

# copy the shared cells for the SRAMs that they do not keep
set version {}
set copies 0
dict for {name inst} $dependent {
    dict for {target sums} [dict get $reach_of $name] {
        if {$target eq [dict get $owner $name]} {
            dict set version $name $target $inst
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "${name}_[string map {\\ "" [ _ ] "" . _} $target]"]
        lassign $sums sum_x sum_y count
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [odb::dbNet_create $block "[[$iterm getNet] getName]_[string map {\\ "" [ _ ] "" . _} $target]"]
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
                touch $net
            }
        }
        dict set version $name $target $copy
        lappend new_cells $copy
        incr copies
    }
}
puts "eco: $copies cells copied"

# find the net that a given SRAM's path takes in place of a net of the release 1.0 tile
proc path_net {net target} {
    global tree_nets dependent version
    if {[dict exists $tree_nets [$net getName]]} {
        if {$target eq "register"} {
            return $net
        }
        return [wrapper_select_net $target [dict get $tree_nets [$net getName]]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set name [[$driver getInst] getName]
    if {![dict exists $dependent $name]} {
        return $net
    }
    set copy [dict get $version $name $target]
    [$copy findITerm [[$driver getMTerm] getName]] getNet
}

# wire every version's inputs to its SRAM's path, and each SRAM's pins to its own versions
# The inputs are read before any is rewired: a cell kept for one SRAM would otherwise hand its new
# select to the copies made after it.
set original_inputs {}
dict for {name inst} $dependent {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
        }
    }
    dict set original_inputs $name $inputs
}
set rewired 0
dict for {name targets} $version {
    dict for {target cell} $targets {
        foreach input [dict get $original_inputs $name] {
            lassign $input terminal net
            set wanted [path_net $net $target]
            set pin [$cell findITerm $terminal]
            if {[$pin getNet] ne $wanted} {
                if {[$pin getNet] ne "NULL"} {
                    touch [$pin getNet]
                    $pin disconnect
                }
                $pin connect $wanted
                touch $wanted
                incr rewired
            }
        }
    }
}
dict for {wrapper macro} $wrappers {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set wanted [path_net $net $wrapper]
        if {$wanted ne $net} {
            touch $net
            $iterm disconnect
            $iterm connect $wanted
            touch $wanted
            incr rewired
        }
    }
}
puts "eco: $rewired pins rewired"
source flow/tile/select_paths.tcl
check_select_paths "eco: after rewiring"

# take out the cells of the old tree, and copies' originals, that drive nothing any more
set candidates [concat [dict values $tree_cells] [dict values $dependent]]
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    set left {}
    foreach inst $candidates {
        set loads 0
        foreach net [output_nets $inst] {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} {
            lappend left $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
    set candidates $left
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells removed: [join $removed { }]"

# put each wrapper's register and inverters at the mean place of its SRAM's signal pins
dict for {wrapper macro} $wrappers {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    foreach name [list "$wrapper.select_q\$_DFF_P_" "$wrapper.select_inverter" "$wrapper.select_true"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setLocation $x $y
        }
    }
    dict set wrapper_place $wrapper [list $x $y]
}

# stitch each new register into the chain of the nearest flip-flop on clk, after that flip-flop
# Shift mode then passes through the new register between the old one and its successor.
set order {}
set input [open $::env(SCAN_ORDER)]
while {[gets $input line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line chain position name
    dict lappend order $chain $name
}
close $input
set chain_clock {}
set input [open $::env(SCAN_CHAINS)]
while {[gets $input line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line chain count first last clock
    dict set chain_clock $chain $clock
}
close $input
dict for {wrapper place} $wrapper_place {
    lassign $place x y
    set best ""
    dict for {chain names} $order {
        if {[dict get $chain_clock $chain] ne "clk"} {
            continue
        }
        foreach name $names {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $name $inst]
            }
        }
    }
    lassign $best distance chain name before
    set names [dict get $order $chain]
    set index [lsearch -exact $names $name]
    set register [dict get $wrapper_register $wrapper]
    if {$index == [llength $names] - 1} {
        set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set next_pin [[[$tail_net getFirstOutput] getInst] findITerm A]
    } else {
        set next [$block findInst [string map {[ \\[ ] \\]} [lindex $names $index+1]]]
        set next_pin [$next findITerm SI]
    }
    set shift_net [$next_pin getNet]
    $next_pin disconnect
    [$register findITerm SI] connect $shift_net
    $next_pin connect [dict get $wrapper_select $wrapper 0]
    [$register findITerm SE] disconnect
    [$register findITerm SE] connect [[$before findITerm SE] getNet]
    foreach net [list $shift_net [[$before findITerm SE] getNet]] {
        touch $net
    }
    dict set order $chain [linsert $names $index+1 [string map {\\ ""} [$register getName]]]
    puts [format "eco: %s stitched into chain %d after %s, %.1f um away" [$register getName] $chain $name \
        [expr {double($distance) / $units}]]
}

# write the new scan order and chain list
set order_list [open [file join $stage_dir scan_order.txt] w]
set chain_list [open [file join $stage_dir scan_chains.txt] w]
puts $order_list "# chain position instance"
puts $chain_list "# chain length first last clock"
foreach chain [lsort -integer [dict keys $order]] {
    set names [dict get $order $chain]
    set position 0
    foreach name $names {
        puts $order_list "$chain [incr position] $name"
    }
    puts $chain_list [format "%d %d %s %s %s" $chain [llength $names] [lindex $names 0] [lindex $names end] \
        [dict get $chain_clock $chain]]
}
close $order_list
close $chain_list

# place the new cells in free sites, with every release 1.0 cell held where it is
proc place_new_cells {} {
    global block old_cells
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![$inst isPlaced]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $old_cells [$inst getName]] 0]
        }
    }
}

# put back any release 1.0 cell that a repair moved or resized, and count them
# Repair may move cells beside the paths it mends; the ECO keeps every release 1.0 cell as it was.
proc restore_old_cells {} {
    global block db old_cells
    set restored 0
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells [$inst getName]]} {
            continue
        }
        lassign [dict get $old_cells [$inst getName]] status location orient master
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            incr restored
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            set held [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $held
            incr restored
        }
    }
    return $restored
}
place_new_cells
check_placement -verbose

# time every mode at both corners with the ECO's constraints
foreach {mode sdc} $eco_modes {
    read_sdc -mode $mode $sdc
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)]
    }
}
free_shift_scan_enable
reread_constraints

# route the changed nets globally, then repair the new nets with every release 1.0 cell untouched
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt]
estimate_parasitics -global_routing
report_scenes "edited "

global_route -start_incremental
proc hold_old_cells {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::old_cells [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}
hold_old_cells 1
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_placing_again
hold_old_cells 0
puts "eco: [restore_old_cells] release 1.0 cells put back after repair"
place_new_cells
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                touch [$iterm getNet]
            }
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_repaired.rpt]
estimate_parasitics -global_routing
report_scenes "repaired "

# give back the fillers that no new cell covers
set covered {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set given_up {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        lappend given_up $name
    }
}
global_connect
puts "eco: $restored fillers given back, [llength $given_up] give way to new cells"
set output [open [file join $stage_dir removed_cells.txt] w]
puts $output [join [concat $removed $given_up] \n]
close $output
puts "eco: [expr {[llength $removed] + [llength $given_up]}] cells removed with the fillers"

# route the changed nets in detail
check_select_paths "eco: after repair"
if {[set moved [restore_old_cells]]} {
    error "eco: $moved release 1.0 cells had moved before detailed routing"
}
detailed_route -output_drc [file join $stage_dir eco_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M6

# repair slew and load on extracted wires, routing each round, with every release 1.0 cell locked
# The copies of a shared cell stand beside their SRAMs, so a functional input that one cell took
# now spans the tile, and some of those nets broke the slew limit only once routed.
hold_old_cells 1
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
repair_routed_timing -rounds 2 -skip_hold -setup_margin 3 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin 10 -cap_margin 10] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $old_cells [$inst getName]] 0]
    }
}
hold_old_cells 0
if {[set moved [restore_old_cells]]} {
    error "eco: $moved release 1.0 cells moved or resized in the routed repair"
}

# count the new cells and the nets that they and the edits touched
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
set output [open [file join $stage_dir added_cells.txt] w]
puts $output [join $added \n]
close $output
set rerouted [lsort [lmap name [dict keys $touched_nets] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]]
set output [open [file join $stage_dir rerouted_nets.txt] w]
puts $output [join $rerouted \n]
close $output
puts "eco: [llength $added] cells added, [llength $removed] removed besides fillers, [llength $rerouted] nets touched"

# check the routes, then save them ahead of extraction
check_select_paths "eco: after the routed repair"
set drc_report [file join $stage_dir eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report
lassign [count_violations $drc_report] violations at_notch
puts "eco: $violations router violations and $at_notch where ports meet the notch,\
    [check_antennas] antenna violations, [check_wiring] wiring faults"
if {$violations} {
    error "eco: $violations router violations are left"
}
save_stage

# time the changed tile on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes "routed "
report_check_types -max_slew -max_capacitance -max_fanout -violators
set wrapper_registers [get_cells {gen_class*.u_sram.select_q* u_config.u_image.select_q* u_record.u_queue.select_q*}]
foreach scene {bist_slow bist_fast} {
    report_checks -scenes $scene -path_delay max -from $wrapper_registers -group_path_count 6 -format end -digits 1
    report_checks -scenes $scene -path_delay min -from $wrapper_registers -group_path_count 6 -format end -digits 1
}
foreach scene {func_fast bist_fast shift_fast} {
    report_checks -scenes $scene -path_delay min -to [get_cells *u_macro] -group_path_count 10 -format end -digits 1
}

# stop on any miss, since no pending row covers the ECO
set misses {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        set slack [sta::worst_slack_scene $scene $side]
        if {$slack < 0} {
            lappend misses [format "%s %s %.1f ps" [$scene name] [dict get {max setup min hold} $side] [expr {1e12 * $slack}]]
        }
    }
}
if {[llength $misses]} {
    error "eco: timing misses after routing: [join $misses {, }]"
}
report_scan_enable
