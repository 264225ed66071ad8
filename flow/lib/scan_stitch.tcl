# Scan chain stitching

# list the scan flip-flops, those with scan data and enable pins
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# name an instance as the netlist does, without escapes
proc scan_name {inst} {
    string map {\\ ""} [$inst getName]
}

# find the clock port behind a flip-flop, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    error "scan: no clock port found behind [scan_name $inst]"
}

# take the centre of an instance, or of a port's first pin
proc scan_point {object} {
    if {[catch {$object getBBox} box] || $box eq "NULL"} {
        set box [[lindex [$object getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# split flip-flops into regions of equal count by cutting the longer side in turn
proc scan_partition {flops count} {
    if {$count <= 1} {
        return [list $flops]
    }
    set points {}
    foreach inst $flops {
        lappend points [list {*}[scan_point $inst] $inst]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set low_count [expr {$count / 2}]
    set split [expr {round(double([llength $sorted]) * $low_count / $count)}]
    concat [scan_partition [lrange $sorted 0 [expr {$split - 1}]] $low_count] \
        [scan_partition [lrange $sorted $split end] [expr {$count - $low_count}]]
}

# order flip-flops as a short walk from a start point to an end point
# The walk is built backwards from the end by nearest neighbours, so that the last flip-flop, which
# drives the scan output in every mode, lies nearest its pin. Segment reversals within a window, and
# at either end, then shorten it.
proc scan_order {flops start end {window 40}} {
    set left {}
    foreach inst $flops {
        lappend left [list {*}[scan_point $inst] $inst]
    }
    set walk {}
    set here $end
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $left {
            set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set here [lindex $left $best]
        lappend walk $here
        set left [lreplace $left $best $best]
    }
    set path [list $start {*}[lreverse $walk] $end]

    # shorten by reversing segments until no reversal gains
    set last [expr {[llength $path] - 2}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set gained 0
        for {set i 1} {$i <= $last} {incr i} {
            set before [lindex $path [expr {$i - 1}]]
            set first [lindex $path $i]
            set reach [expr {$i == 1 ? $last : min($last, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $reach} {incr j} {
                set end_point [lindex $path $j]
                set after [lindex $path [expr {$j + 1}]]
                set old [expr {[scan_distance $before $first] + [scan_distance $end_point $after]}]
                set new [expr {[scan_distance $before $end_point] + [scan_distance $first $after]}]
                if {$new < $old} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set first [lindex $path $i]
                    incr gained
                }
            }
        }
        # let the tail reach back to any flip-flop
        set after [lindex $path end]
        set tail [lindex $path $last]
        for {set i 2} {$i < $last} {incr i} {
            set before [lindex $path [expr {$i - 1}]]
            set first [lindex $path $i]
            set old [expr {[scan_distance $before $first] + [scan_distance $tail $after]}]
            set new [expr {[scan_distance $before $tail] + [scan_distance $first $after]}]
            if {$new < $old} {
                set path [lreplace $path $i $last {*}[lreverse [lrange $path $i $last]]]
                set tail [lindex $path $last]
                incr gained
            }
        }
        if {!$gained} {
            break
        }
    }
    lmap point [lrange $path 1 end-1] { lindex $point 2 }
}

# measure a chain's wire from its head to its tail, in microns
proc scan_length {flops start end} {
    set total 0
    set here $start
    foreach inst $flops {
        set point [scan_point $inst]
        incr total [scan_distance $here $point]
        set here $point
    }
    incr total [scan_distance $here $end]
    ord::dbu_to_microns $total
}

# move a flip-flop that matches a pattern off the tail of a chain
proc scan_keep_off_tail {flops patterns} {
    set tail [expr {[llength $flops] - 1}]
    for {set index $tail} {$index >= 0} {incr index -1} {
        set name [scan_name [lindex $flops $index]]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            break
        }
    }
    if {$index < 0} {
        error "scan: every flip-flop of the chain matches $patterns"
    }
    if {$index != $tail} {
        set moved [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $moved]]
    }
    return $flops
}

# stitch flip-flops into one chain from a head net to a tail net
# SDFH has only QN, so each SI takes the QN of the flip-flop before it and the chain inverts at every
# stage. The tail net keeps its buffer if it has one; any other driver gives way to a new buffer.
proc scan_stitch {flops head tail {buffer_master BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set previous $head
    foreach inst $flops {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # drive the tail from the last flip-flop
    set driver [$tail getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [$tail getName]_scan_buffer]
        [$buffer findITerm Y] connect $tail
    }
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# remove tie cells and nets that drive nothing any more
proc scan_sweep {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
