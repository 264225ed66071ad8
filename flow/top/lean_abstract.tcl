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

# copy the abstract, skipping obstructions on the other layers
# The tile's abstract carries every implant shape of its cells as an obstruction, about 100,000
# rectangles that neither the placer nor the router of the top uses. They are left out, so that
# every stage of the top reads the tile in a moment.
set input [open $full_lef]
set output [open $lean_lef.new w]
set in_obstructions 0
set skipping 0
set kept 0
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set skipping 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set skipping [expr {$name ni $kept_layers}]
    } elseif {$in_obstructions && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
        if {$skipping} {
            incr dropped
        } else {
            incr kept
        }
    }
    if {$in_obstructions && $skipping} {
        continue
    }
    puts $output $line
}
close $input
close $output
file rename -force $lean_lef.new $lean_lef
puts "lean_abstract: kept $kept obstructions on routing and cut layers, dropped $dropped on others"
