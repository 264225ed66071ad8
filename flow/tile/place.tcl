# Tile placement
source flow/tile/setup.tcl

# fence each quadrant's engines for a first pass, so that the chain runs around the L
# A fenced region is closed to all other cells, so the fences leave a band along the notch edges
# for the rest of the tile. The fences go again before the timing-driven pass, which starts from
# this placement and lets the feed and record logic move beside the SRAMs and the pins.
set block [ord::get_db_block]
set members {}
set others 0.0
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    if {[regexp {^gen_engine\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> engine]} {
        dict lappend members $engine $inst
    } else {
        set master [$inst getMaster]
        set others [expr {$others + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# size the band for the other cells at the placement density, with a quarter to spare, along both
# notch edges less the image store and the queue that stand on them
set half [expr {$tile_size / 2}]
set m $core_margin
set edges [expr {2 * $half}]
foreach macro {u_config.u_image.u_macro u_record.u_queue.u_macro} {
    set box [[$block findInst $macro] getBBox]
    set edges [expr {$edges - [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]}]
}
set band [expr {max($glue_band, ceil(1.25 * $others / $place_density / $edges / 1.08) * 1.08)}]
puts "engine fences leave a band of $band um for [format %.0f $others] um2 of other cells"
set quadrants [list \
    south_west {0 1 2} [list $m $m [expr {$half - $m - $band}] $half] \
    north_west {3 4} [list $m $half $half [expr {$tile_size - $m}]] \
    north_east {5 6 7} [list $half [expr {$half + $m + $band}] [expr {$tile_size - $m}] [expr {$tile_size - $m}]]]
set regions {}
foreach {name engines box} $quadrants {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach engine $engines {
        foreach inst [dict get $members $engine] {
            $group addInst $inst
        }
    }
    lappend regions $region $group
}
global_placement -density $place_density -skip_io

# take the fences away for the timing-driven pass
foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

# stitch the scan chains by location
# Chains 0 to 14 share the clk flip-flops, gated ones too, in regions of equal count, and chain 15
# takes those on ring_clk, so that no chain crosses clocks. Each chain runs from scan_in[k] to
# scan_out[k], and none ends on a synchronizer's first stage, which would then drive a port.
source flow/lib/scan_stitch.tcl
set clock_flops [dict create clk {} ring_clk {}]
foreach inst [scan_flops] {
    set clock [scan_clock_port $inst]
    if {![dict exists $clock_flops $clock]} {
        error "scan: [scan_name $inst] is clocked from $clock"
    }
    dict lappend clock_flops $clock $inst
}

# number the clk regions around the inner corner, from the north-east arm to the south-west one
set corner [list [ord::microns_to_dbu $half] [ord::microns_to_dbu $half]]
set regions {}
foreach region [scan_partition [dict get $clock_flops clk] 15] {
    set xs [lmap inst $region { lindex [scan_point $inst] 0 }]
    set ys [lmap inst $region { lindex [scan_point $inst] 1 }]
    set dx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [lindex $corner 0]}]
    set dy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [lindex $corner 1]}]
    set angle [expr {atan2($dy, $dx)}]
    if {$angle < -acos(0)} {
        set angle [expr {$angle + 4 * acos(0)}]
    }
    lappend regions [list $angle $region]
}
set chains [lmap region [lsort -real -index 0 $regions] { list clk [lindex $region 1] }]
lappend chains [list ring_clk [dict get $clock_flops ring_clk]]

# order and stitch each chain, and list it for the shift simulation, in summary and in full
set chain_list [open [file join $::env(STAGE_DIR) scan_chains.txt] w]
puts $chain_list "# chain length first last clock"
set order_list [open [file join $::env(STAGE_DIR) scan_order.txt] w]
puts $order_list "# chain position instance"
set lengths {}
set wire 0.0
set chain 0
foreach entry $chains {
    lassign $entry clock flops
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set start [scan_point $head]
    set end [scan_point $tail]
    set order [scan_keep_off_tail [scan_order $flops $start $end] {u_*sync*.stage1_q*}]
    scan_stitch $order [$head getNet] [$tail getNet]
    set wire [expr {$wire + [scan_length $order $start $end]}]
    lappend lengths [llength $order]
    puts $chain_list [format "%d %d %s %s %s" $chain [llength $order] [scan_name [lindex $order 0]] \
        [scan_name [lindex $order end]] $clock]
    set position 0
    foreach inst $order {
        puts $order_list "$chain [incr position] [scan_name $inst]"
    }
    incr chain
}
close $chain_list
close $order_list
puts [format "scan: %d chains of %d to %d flip-flops, %d in all, %.0f um of chain wire, %d tie cells removed" \
    $chain [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] \
    $wire [scan_sweep]]

# buffer the large nets (scan enable, configuration words) and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

save_stage

# report the placed timing of each mode
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach {mode sdc} $::env(SDC_MODES) {
    report_checks -scenes ${mode}_slow -path_delay max -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
