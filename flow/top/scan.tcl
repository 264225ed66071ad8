# Top scan segments
source flow/top/setup.tcl
source flow/lib/scan_stitch.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set chains 16

# drop the hub fences
# The hubs are placed, so from here on the legalizer only nudges cells. A fence would carry each
# new tree, repair or hold buffer that joins no hub to a row outside every hub.
set fences 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr fences
}
puts "scan: $fences hub fences dropped"

# sort the scan flip-flops by clock
# A synchronizer's second stage always follows its own first stage, so that no chain takes a first
# stage anywhere but into the stage that it feeds, and none ends on one.
set by_clock [dict create clk {} ring_clk {}]
set second_of {}
set second_stages 0
foreach inst [scan_flops] {
    set name [$inst getName]
    set port [scan_clock_port $inst]
    if {![dict exists $by_clock $port]} {
        error "scan: [scan_name $inst] is clocked from $port, neither clk nor ring_clk"
    }
    if {[string match *stage2_q* $name]} {
        incr second_stages
        continue
    }
    if {[string match *stage1_q* $name]} {
        set second [$block findInst [string map {stage1_q stage2_q} $name]]
        if {$second eq "NULL"} {
            error "scan: no second stage for the synchronizer stage [scan_name $inst]"
        }
        dict set second_of $name $second
    }
    dict lappend by_clock $port $inst
}
if {[dict size $second_of] != $second_stages} {
    error "scan: [dict size $second_of] synchronizer first stages against $second_stages second stages"
}
puts "scan: [llength [dict get $by_clock clk]] clk and [llength [dict get $by_clock ring_clk]] ring_clk\
    flip-flops besides $second_stages second stages, which follow their first"

# put each second stage right behind its first
proc with_second_stages {insts} {
    global second_of
    set order {}
    foreach inst $insts {
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} {
            lappend order [dict get $second_of [$inst getName]]
        }
    }
    return $order
}

# split the clk flip-flops by place, one region a chain, and give chain 15 the ring_clk ones
set regions [scan_partition [dict get $by_clock clk] [expr {$chains - 1}]]
lappend regions [dict get $by_clock ring_clk]

# remove cells whose outputs drive nothing, and the nets left behind
proc sweep_dead_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|TIELO|TIEHI|HB)} $master]} {
                continue
            }
            set output [lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }] 0]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            set inputs [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm getNet
            }]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            foreach input $inputs {
                if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                    odb::dbNet_destroy $input
                }
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# stitch each chain: scan_in port, tiles 0 to 5, the top's flip-flops, the scan_out port
# Tile 0's scan inputs stay on the ports and each tile feeds the next, as in the RTL, so only the
# scan_out ports change. The flip-flops load SI from the QN of the one before, so the data inverts at
# each of them. Each region is walked from tile 5's pin to the chain's port.
set last_tile [$block findInst u_tile5]
set summary [open [file join $stage_dir scan_chains.txt] w]
set order_file [open [file join $stage_dir scan_order.txt] w]
puts $summary [format "%-6s %-10s %-10s %-70s %s" chain top_flops length_um first last]
puts $order_file "# chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
    set walk [scan_order [lindex $regions $chain] [scan_point $tile_output] [scan_point $port]]
    set flops [with_second_stages $walk]

    # give tile 5's scan output a net, which the RTL leaves open
    set tile_net [$tile_output getNet]
    if {$tile_net eq "NULL"} {
        set tile_net [odb::dbNet_create $block "u_tile5_scan_out_$chain"]
        $tile_output connect $tile_net
    }

    # end the chain on the scan_out port, through the buffer that held it low
    set out_net [$port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    scan_stitch $flops $tile_net $out_net

    set position 0
    foreach inst $flops {
        puts $order_file "$chain [incr position] [scan_name $inst]"
    }
    set last [lindex $flops end]
    if {[string match *stage1_q* [$last getName]]} {
        error "scan: chain $chain ends on the synchronizer first stage [scan_name $last]"
    }
    set length [scan_length $flops [scan_point $tile_output] [scan_point $port]]
    puts $summary [format "%-6d %-10d %-10.0f %-70s %s" $chain [llength $flops] $length \
        [scan_name [lindex $flops 0]] [scan_name $last]]
}
close $summary
close $order_file
puts "scan: [sweep_dead_cells] cells that drove nothing removed"

# check every scan input and chain end
set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr open_inputs
    }
}
if {$open_inputs} {
    error "scan: $open_inputs flip-flops still load their own output"
}
puts [exec cat [file join $stage_dir scan_chains.txt]]

save_stage
