# Lean tile abstract
lassign $argv tech_lef full_lef lean_lef

# find the routing and cut layers
set kept_layers {}
set layer ""
set input [open $tech_lef]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line]} {
        lappend kept_layers $layer
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
        set layer ""
    }
}
close $input
if {![llength $kept_layers]} {
    error "lean_abstract: no routing or cut layer found in $tech_lef"
}

# find the notch, the south-east quarter of the tile's box
set input [open $full_lef]
set half ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set half [list [expr {$width / 2.0}] [expr {$height / 2.0}]]
        break
    }
}
close $input
if {$half eq ""} {
    error "lean_abstract: no SIZE in $full_lef"
}
lassign $half notch_x notch_y

# cut an obstruction rectangle back to the L
# The routed tile's abstract merges shapes of both arms into rectangles that run across the notch,
# where the tile's layout holds nothing. Each is replaced by its parts west of the notch and north
# of it, so that the top can place and route its hub there.
proc clip_to_l {rect} {
    global notch_x notch_y
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $notch_x || $y0 >= $notch_y} {
        return [list $rect]
    }
    set parts {}
    if {$x0 < $notch_x} {
        lappend parts [list $x0 $y0 $notch_x $y1]
    }
    if {$y1 > $notch_y} {
        lappend parts [list [expr {max($x0, $notch_x)}] $notch_y $x1 $y1]
    }
    return $parts
}

# copy the abstract, skipping obstructions on the other layers
# The tile's abstract carries every implant shape of its cells as an obstruction, about 100,000
# rectangles that neither the placer nor the router of the top uses. They are left out, so that
# every stage of the top reads the tile in a moment.
set input [open $full_lef]
set output [open $lean_lef.new w]
set in_obstructions 0
set layer ""
set kept 0
set dropped 0
set clipped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$layer ni $kept_layers} {
            incr dropped
            continue
        }
        set rect [list $x0 $y0 $x1 $y1]
        set parts [clip_to_l $rect]
        incr kept
        if {$parts ne [list $rect]} {
            incr clipped
            foreach part $parts {
                puts $output "${indent}RECT [join [lmap value $part { format %g $value }] { }] ;"
            }
            continue
        }
    }
    if {$in_obstructions && $layer ni $kept_layers && [regexp {^\s*(LAYER|RECT|POLYGON)\s} $line]} {
        continue
    }
    puts $output $line
}
close $input
close $output
file rename -force $lean_lef.new $lean_lef
puts "lean_abstract: kept $kept obstructions on routing and cut layers, dropped $dropped on others,\
    cut $clipped back to the L"
