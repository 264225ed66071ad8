# Tile abstract and timing view
set tile_views 1
source flow/tile/setup.tcl

# write the abstract, then free the notch
# write_abstract_lef blocks every layer over the part of the bounding box that lies outside the die
# polygon, which would keep the top out of its own notch. Each obstruction that lies wholly in the
# notch is dropped; nothing of the tile is there, as the floorplan check shows.
set base [file join $::env(STAGE_DIR) $::env(DESIGN)]
write_abstract_lef $base.full.lef

set half [expr {$tile_size / 2}]
set input [open $base.full.lef]
set output [open $base.lef w]
set dropped 0
set in_obstructions 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$x0 >= $half - 1e-6 && $y1 <= $half + 1e-6} {
            incr dropped
            continue
        }
    }
    puts $output $line
}
close $input
close $output
puts "abstract: $dropped obstructions in the notch dropped"

# write the slow timing view of the functional mode
estimate_parasitics -placement
write_timing_model -scene func_slow -library_name rex_tile_slow ${base}_slow.lib
