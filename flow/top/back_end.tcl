# Top back-end session

# read the design with every corner's libraries ahead of the scenes
# A library can't be read once two scenes exist, so setup.tcl reads no constraints here.
set ::env(SDC_FILE) ""
source flow/top/setup.tcl

set corner_libs [dict create \
    slow [concat $::env(SLOW_LIBS) $::env(TILE_LIB)] \
    fast [concat $::env(FAST_LIBS) $::env(TILE_FAST_LIB)] \
    typical [concat $::env(TYPICAL_LIBS) $::env(TILE_TYPICAL_LIB)]]
set scene_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
foreach corner $scene_corners {
    if {$corner ne "slow"} {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
    }
}

# settings that the make include gives for the layout tool
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    eval $::env(LAYOUT_SETTINGS)
}

# estimate wires as the extraction will find them
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock $clock_layers

# time each mode at each corner
foreach {mode sdc} $::env(SDC_MODES) {
    read_sdc -mode $mode $sdc
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}

source flow/top/ports.tcl

# read the constraints again once the tree stands
# The port budgets then refer to the register nearest the mean clock arrival, which needs the tree.
proc reread_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::env(SDC_MODES) {
        read_sdc -mode $mode $sdc
    }
}

# repair the inputs' hold against a mean arrival of clk as early as flat timing finds it
# Flat timing of the whole block put it 14.4 ps earlier at FF than the tiles' views do here.
proc hold_margin_on_inputs {{margin 20}} {
    set ::input_hold_margin $margin
    reread_constraints
}

# print the worst setup and hold slack of each scene, in ps
proc report_scenes {{title ""}} {
    foreach scene [sta::scenes] {
        set values [lmap side {max max min min} kind {worst total worst total} {
            expr {1e12 * ($kind eq "worst" ? [sta::worst_slack_scene $scene $side]
                : [sta::total_negative_slack_scene_cmd $scene $side])}
        }]
        puts [format "%s%-14s setup %7.1f tns %9.1f  hold %7.1f tns %8.1f" $title [$scene name] {*}$values]
    }
}

# read a tile clock pin's insertion at a given input slew from the timing view
# The view gives the tree inside the tile as a max_clock_tree_path table over the input slew.
proc view_insertion {lib_file pin slew} {
    set input [open $lib_file]
    set text [read $input]
    close $input
    set at [string first "pin(\"$pin\")" $text]
    set at [string first max_clock_tree_path $text $at]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no max_clock_tree_path on $pin in $lib_file"
    }
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews $i-1]
    set s1 [lindex $slews $i]
    set v0 [lindex $values $i-1]
    set v1 [lindex $values $i]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# print each clock's arrival at the top's registers and at the tiles' registers
# Late arrivals are those of the first corner loaded, slow where it is. A tile register's arrival
# is the late arrival at its clock pin plus the tree inside the tile, as that corner's view gives it.
# Port registers are those on paths from inputs or to outputs.
proc report_clock_tree {} {
    set view_variable [dict get {slow TILE_LIB fast TILE_FAST_LIB typical TILE_TYPICAL_LIB} \
        [lindex $::scene_corners 0]]
    foreach scene [sta::scenes] {
        report_clock_skew -scenes [$scene name] -digits 1
        report_clock_latency -scenes [$scene name] -digits 1
    }
    set inputs [get_fanout -from [all_inputs] -endpoints_only -only_cells]
    set outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
    set port_registers {}
    foreach cell [concat $inputs $outputs] {
        dict set port_registers [get_full_name $cell] 1
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set slews {}
        foreach pin [all_registers -clock_pins -clock $name] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst_port 0.0
        dict for {register arrival} $arrivals {
            if {[dict exists $port_registers $register]} {
                set worst_port [expr {max($worst_port, abs($arrival - $mean))}]
            }
        }
        lassign [lindex [lsort -real -index 0 -decreasing $slews] 0] slew slew_pin
        puts [format "clock %s: %d top registers, late rising arrival mean %.1f min %.1f max %.1f,\
            port registers up to %.1f from the mean, worst slew %.1f at %s" \
            $name [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $worst_port $slew $slew_pin]
        foreach tile [lsort [lmap cell [get_cells u_tile?] { get_full_name $cell }]] {
            set pin [get_pins $tile/$name]
            set arrival [get_property $pin arrival_max_rise]
            set pin_slew [get_property $pin slew_max]
            set inside [view_insertion $::env($view_variable) $name $pin_slew]
            puts [format "clock %s at %s: pin %.1f, slew %.1f, tile registers %.1f (%+.1f from the top's mean)" \
                $name $tile $arrival $pin_slew [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
        }
    }
}

# lift the case analysis on scan_en for a repair of its tree and of the scan wires
# Every mode holds scan_en constant, which hides its tree from repair, while sign-off holds it to
# the limits. A wide margin covers the routing to come.
proc repair_scan_enable {} {
    foreach {mode sdc} $::env(SDC_MODES) {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    estimate_parasitics -placement
    repair_design -slew_margin 40 -cap_margin 20
    foreach {mode sdc} $::env(SDC_MODES) {
        read_sdc -mode $mode $sdc
    }
}

# print the worst slew on the scan enable tree, leaving its case analysis lifted
proc report_scan_enable {} {
    foreach {mode sdc} $::env(SDC_MODES) {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [get_pins -hierarchical */SE] [get_pins u_tile*/scan_en]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "scan enable: worst slew %.1f at %s" $worst $worst_pin]
}

# legalize with each tile shown as its west half, so that the notches keep their cells
proc legalize {} {
    tiles_as_west_halves
    detailed_placement
    check_placement -verbose
    tiles_whole
}

# count the markers in a router check report
proc count_router_violations {report} {
    set count 0
    set input [open $report]
    while {[gets $input line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            incr count
        }
    }
    close $input
    return $count
}
