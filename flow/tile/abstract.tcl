# Tile abstract and timing view
set tile_views 1
source flow/tile/setup.tcl

# write the abstract, then free the notch
# write_abstract_lef blocks every layer over the part of the bounding box that lies outside the die
# polygon, and on a routed tile its merged shapes reach into the notch too. Every obstruction is
# clipped to the L, so that the top keeps its own notch; nothing of the tile is there, as the
# floorplan check shows.
set base [file join $::env(STAGE_DIR) $::env(DESIGN)]
write_abstract_lef $base.full.lef

set half [expr {$tile_size / 2}]
set input [open $base.full.lef]
set output [open $base.lef w]
set clipped 0
set in_obstructions 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]
            || $x1 <= $half || $y0 >= $half} {
        puts $output $line
        continue
    }

    # keep the parts west of the notch and north of it
    incr clipped
    if {$x0 < $half} {
        puts $output "${indent}RECT $x0 $y0 $half $y1 ;"
    }
    if {$y1 > $half} {
        puts $output "${indent}RECT [expr {max($x0, $half)}] $half $x1 $y1 ;"
    }
}
close $input
close $output
puts "abstract: $clipped obstructions clipped to the L"

# write the slow timing view of the functional mode
estimate_parasitics -placement
write_timing_model -scene func_slow -library_name rex_tile_slow ${base}_slow.lib
