# Flat timing across the hierarchy

# check the inputs
foreach name {FLAT_DESIGN FLAT_NETLISTS FLAT_MODES FLAT_CORNERS FLAT_TOP_SPEF FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
}
set design $::env(FLAT_DESIGN)
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set netlists $::env(FLAT_NETLISTS)
set modes $::env(FLAT_MODES)
set corners $::env(FLAT_CORNERS)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
# A level's parasitics are one file for every corner, or a file for each corner by name.
set inputs [concat $netlists [dict values $modes] {*}[dict values $corners]]
if {$top_spef ne "none"} {
    lappend inputs {*}[expr {[llength $top_spef] > 1 ? [dict values $top_spef] : $top_spef}]
}
if {$block ne ""} {
    lappend inputs {*}[expr {[llength $block_spef] > 1 ? [dict values $block_spef] : $block_spef}]
}
foreach path $inputs {
    if {![file isfile $path]} {
        error "flat_timing: $path is missing"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT).new w]
proc note {args} {
    puts $::report [join $args " "]
    puts "flat_timing: [join $args " "]"
}

# read every corner's libraries, then the netlists
set start [clock seconds]
dict for {corner libs} $corners {
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach netlist $netlists {
    read_verilog $netlist
    note netlist $netlist
}
link_design $design
note design $design [llength [get_cells -hierarchical *]] instances

# define one scene for each mode and corner
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
    dict for {corner libs} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
}

# read the parasitics of the top and of every block instance
set instances {}
if {$block ne ""} {
    set instances [lsort -dictionary [lmap cell [get_cells *] {
        expr {[get_property $cell ref_name] eq $block ? [get_full_name $cell] : [continue]}
    }]]
}
proc read_level {spef label args} {
    if {[llength $spef] == 1} {
        read_spef {*}$args $spef
        note spef $label $spef
        return
    }
    foreach {mode sdc} $::modes {
        dict for {corner file} $spef {
            read_spef -corner ${mode}_$corner {*}$args $file
        }
    }
    note spef $label [join [lmap {corner file} $spef { string cat $corner : $file }] ,]
}
if {$top_spef ne "none"} {
    read_level $top_spef top
} else {
    note spef top none
}
foreach instance $instances {
    read_level $block_spef $instance -path $instance
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "flat_timing: no parasitic annotation counts in:\n$annotation"
}
# count the drivers without parasitics whose net has a load, and list the first of them
# A driver whose net has no load, such as a spare output, gets no parasitics from the extraction.
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        if {[incr loaded] <= 200} {
            puts $report "unannotated $name"
        }
    }
}
note annotation $unannotated unannotated $partial partial $loaded loaded

# apply each block's own case analysis and exceptions inside every instance of it
# The block's constraints are sourced with its pins and ports taken inside the instance. Its clocks,
# port budgets, drivers, loads and derates are the top's business and are passed by.
set block_modes [expr {[info exists ::env(FLAT_BLOCK_MODES)] ? $::env(FLAT_BLOCK_MODES) : {}}]
namespace eval ::block_sdc {
    variable instance ""
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
            set_input_delay set_output_delay} {
        proc $command {args} {}
    }
    proc at_mean_arrival {clock} {
        list -clock $clock
    }
    proc inside {patterns} {
        variable instance
        lmap pattern $patterns { string cat $instance / $pattern }
    }
    proc get_pins {args} {
        ::get_pins {*}[lrange $args 0 end-1] [inside [lindex $args end]]
    }
    proc get_cells {args} {
        ::get_cells {*}[lrange $args 0 end-1] [inside [lindex $args end]]
    }
    proc get_ports {args} {
        ::get_pins {*}[lrange $args 0 end-1] [inside [lindex $args end]]
    }
    # Give the file's own name to info script while it runs, as Tcl's source does, since a
    # constraints file may find the files it sources beside itself.
    proc source {file} {
        if {[string match /opt/signoff/* $file]} {
            return
        }
        set input [open $file]
        set text [read $input]
        close $input
        set outer [info script]
        info script $file
        try {
            namespace eval ::block_sdc $text
        } finally {
            info script $outer
        }
    }
}
proc apply_block_constraints {mode} {
    if {![dict exists $::block_modes $mode]} {
        return
    }
    foreach instance $::instances {
        set ::block_sdc::instance $instance
        ::block_sdc::source [dict get $::block_modes $mode]
    }
}
foreach path [dict values $block_modes] {
    if {![file isfile $path]} {
        error "flat_timing: $path is missing"
    }
}

# read the constraints again on the built tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
    set_mode $mode
    apply_block_constraints $mode
    if {[dict exists $block_modes $mode]} {
        note block_constraints $mode [dict get $block_modes $mode] [llength $instances] instances
    }
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        note clock $mode [get_name $clock] [get_property $clock period]
    }
}
note read in [expr {[clock seconds] - $start}] s

# report the worst slack of every scene
foreach scene [sta::scenes] {
    lassign [split [$scene name] _] mode corner
    foreach side {max min} check {setup hold} {
        set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
        set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        note slack $mode $corner $check [format %.2f $worst] [format %.2f $total]
    }
}

# report the worst paths of every scene
set detail [file rootname $::env(FLAT_REPORT)]_paths.rpt
set paths [open $detail w]
close $paths
foreach scene [sta::scenes] {
    lassign [split [$scene name] _] mode corner
    foreach side {max min} check {setup hold} {
        foreach end [find_timing_paths -path_delay $side -scenes [$scene name] -group_path_count 3 -sort_by_slack] {
            note worst $mode $corner $check [format %.2f [get_property $end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
        }
        report_checks -path_delay $side -scenes [$scene name] -group_path_count 1 -format full_clock -digits 1 \
            >> $detail
    }
}

# report the worst paths across a block's boundary
set boundary {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[lindex [split [get_full_name $pin] /] end] ni {clk ring_clk scan_en}} {
            lappend boundary $pin
        }
    }
}
if {[llength $boundary]} {
    foreach scene [sta::scenes] {
        lassign [split [$scene name] _] mode corner
        foreach side {max min} check {setup hold} {
            foreach end [find_timing_paths -through $boundary -path_delay $side -scenes [$scene name] \
                    -group_path_count 3 -sort_by_slack] {
                note cross $mode $corner $check [format %.2f [get_property $end slack]] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
            }
            report_checks -through $boundary -path_delay $side -scenes [$scene name] -group_path_count 1 \
                -format full_clock -digits 1 >> $detail
        }
    }
}

# collect the clock pins of every register by clock, and the worst slew on them
set clock_pins {}
set worst_slew {}
foreach {mode sdc} $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set slew 0.0
        set slew_pin ""
        foreach pin [all_registers -clock $name -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
                dict set clock_pins $mode $name [get_full_name $cell] $pin
            }
            set value [get_property $pin slew_max]
            if {$value > $slew} {
                set slew $value
                set slew_pin [get_full_name $pin]
            }
        }
        note clock_slew $mode $name [format %.2f $slew] $slew_pin
    }
}

# take a clock arrival midway between early and late, in one scene
proc arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc summary {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [format %.2f $mean] [format %.2f [tcl::mathfunc::min {*}$values]] \
        [format %.2f [tcl::mathfunc::max {*}$values]]
}

# measure arrivals at the registers on both sides of every block pin, in the first mode
# A register beyond a block pin sits in the top or, along the ring and the scan chains, in the next block.
set main_mode [lindex $modes 0]
set_mode $main_mode
foreach instance $instances {
    set inside {}
    set outside {}
    set neighbour {}
    foreach pin [get_pins $instance/*] {
        set pin_name [lindex [split [get_full_name $pin] /] end]
        if {$pin_name in {clk ring_clk scan_en}} {
            continue
        }
        set before [get_fanin -to $pin -startpoints_only -only_cells]
        set after [get_fanout -from $pin -endpoints_only -only_cells]
        foreach cell [concat $before $after] {
            set cell_name [get_full_name $cell]
            set owner [lindex [split $cell_name /] 0]
            if {$owner eq $instance} {
                dict set inside $cell_name 1
            } elseif {$owner in $instances} {
                dict set neighbour $cell_name 1
            } else {
                dict set outside $cell_name 1
            }
        }
    }
    dict for {clock pins} [dict get $clock_pins $main_mode] {
        dict for {corner libs} $corners {
            set scene ${main_mode}_$corner
            foreach side {inside outside neighbour} label {tile top neighbour} {
                set values {}
                foreach cell_name [dict keys [set $side]] {
                    if {[dict exists $pins $cell_name]} {
                        set value [arrival [dict get $pins $cell_name] $scene $clock]
                        if {$value ne ""} {
                            lappend values $value
                        }
                    }
                }
                note arrival $main_mode $corner $clock $instance $label {*}[summary $values]
            }
            set entry [arrival [get_pins $instance/$clock] $scene $clock]
            note entry $main_mode $corner $clock $instance [expr {$entry eq "" ? "none" : [format %.2f $entry]}]
        }
    }
}

note done in [expr {[clock seconds] - $start}] s
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
