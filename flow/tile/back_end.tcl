# Tile back-end session

# read the design with every corner's libraries ahead of the scenes
# A library can't be read once two scenes exist, so setup.tcl runs with no modes and the scenes follow.
set scene_modes $::env(SDC_MODES)
set ::env(SDC_MODES) {}
source flow/tile/setup.tcl
set ::env(SDC_MODES) $scene_modes

set corner_libs [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)]
set scene_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
foreach corner $scene_corners {
    if {$corner ne "slow"} {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
    }
}

# estimate wires as the extraction will find them
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $signal_layers -clock M4-M6

# leave scan_en free in shift mode
# Held at 1, it stops the clock at every clock gate's SE, so that the timer would leave the gated
# flip-flops' scan paths untimed and repair_timing -hold would not see them. Sign-off holds it.
proc free_shift_scan_enable {} {
    if {[dict exists $::env(SDC_MODES) shift]} {
        set_mode shift
        unset_case_analysis [get_ports scan_en]
    }
}

# time each mode at each corner
# The SRAMs have one view, which serves every corner under the derates of the constraints.
foreach {mode sdc} $scene_modes {
    read_sdc -mode $mode $sdc
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)]
    }
}
free_shift_scan_enable

# read the constraints again once the tree stands
# The port budgets then refer to the register nearest the mean clock arrival, which needs the tree
# and its parasitics.
proc reread_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::env(SDC_MODES) {
        read_sdc -mode $mode $sdc
    }
    free_shift_scan_enable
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

# print each clock's skew, latency and worst clock pin slew, and how far the port registers lie from
# the mean arrival
proc report_clock_tree {} {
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
    set macro_pins {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set slews {}
        foreach pin [all_registers -clock_pins -clock $name] {
            if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_pins $pin
                continue
            }
            dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
        if {![dict size $arrivals]} {
            continue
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
        puts [format "clock %s: %d registers, late rising arrival mean %.1f min %.1f max %.1f, port registers up to %.1f from the mean, worst slew %.1f at %s" \
            $name [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $worst_port $slew $slew_pin]
    }
    foreach pin $macro_pins {
        puts [format "macro clock pin %s: late rising arrival %.1f, slew %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}

# count the router checker's violations in its report, apart from those where a port meets the notch
# The checker takes the notch, which lies outside the die's L, for an obstruction, so every port
# on the notch edges, which must reach the die edge, gives markers that no wire can mend.
proc count_violations {report} {
    global tile_size
    set half [expr {$tile_size / 2}]
    set total 0
    set at_notch 0
    set input [open $report]
    while {[gets $input line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            incr total
        } elseif {[regexp {srcs:(.*)} $line -> sources]} {
            set with_obstruction [string match *obstruction* $sources]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set on_west [expr {$x0 <= $half && $x1 >= $half && $y1 <= $half}]
            set on_north [expr {$y0 <= $half && $y1 >= $half && $x0 >= $half}]
            if {$with_obstruction && ($on_west || $on_north)} {
                incr at_notch
            }
        }
    }
    close $input
    return [list [expr {$total - $at_notch}] $at_notch]
}

# repair the scan enable tree to the slew and load limits, on placement estimates
# Every mode holds scan_en constant, which hides its tree from repair, while sign-off holds it to the
# limits. The case analysis is lifted for the repair, and a wide margin covers the routing to come.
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
    free_shift_scan_enable
}

# print the worst slew on the scan enable tree
# The case analysis on scan_en is lifted for good, so this is the last report of a session.
proc report_scan_enable {} {
    foreach {mode sdc} $::env(SDC_MODES) {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical */SE] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "scan enable: worst slew %.1f at %s" $worst $worst_pin]
}
