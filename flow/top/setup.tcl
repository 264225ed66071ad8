# Top session setup
source flow/top/config.tcl
set_thread_count $::env(THREADS)

# read the design, from the netlist or from the previous stage
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TILE_LEF)] {
        read_lef $lef
    }
}
foreach lib [concat $::env(SLOW_LIBS) $::env(TILE_LIB)] {
    read_liberty $lib
}
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $::env(DESIGN)
} else {
    read_db $stage_input
}

# constraints and wire values
# The back-end stages read one file for each mode once every corner's libraries are in.
if {$::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
}
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
if {[file extension $stage_input] ne ".v"} {
    set_routing_layers -signal $signal_layers
}

# save the stage as the next one reads it, as DEF for the other tools, and as a netlist for the
# equivalence check
proc save_stage {} {
    set base [file join $::env(STAGE_DIR) $::env(DESIGN)]
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
}

# tiles and their notches
proc tile_insts {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "rex_tile"} continue
        set inst
    }
}

# The notch is the quarter of the tile's box nearest the spine: south-east for a tile in R0,
# north-east for one mirrored (MX). Boxes are in database units.
proc notch_box {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x_mid [expr {$x + $width / 2}]
    if {[$inst getOrient] eq "R0"} {
        return [list $x_mid $y [expr {$x + $width}] [expr {$y + $height / 2}]]
    }
    return [list $x_mid [expr {$y + $height / 2}] [expr {$x + $width}] [expr {$y + $height}]]
}

# The placers, check_placement and the grid's rails take a block as its whole box and would leave
# the notch empty. While cells are placed or the grid is built, each tile is shown as its west half
# and its other arm becomes a hard placement blockage. tiles_whole puts the true size back before
# the database is saved.
proc tiles_as_west_halves {} {
    global tile_width tile_arms
    set tiles [tile_insts]
    set master [[lindex $tiles 0] getMaster]
    set tile_width [$master getWidth]
    $master setWidth [expr {$tile_width / 2}]
    set tile_arms {}
    foreach inst $tiles {
        refresh_box $inst
        lappend tile_arms [odb::dbBlockage_create [ord::get_db_block] {*}[arm_box $inst $tile_width]]
    }
}

proc tiles_whole {} {
    global tile_width tile_arms
    foreach arm $tile_arms {
        odb::dbBlockage_destroy $arm
    }
    set tiles [tile_insts]
    [[lindex $tiles 0] getMaster] setWidth $tile_width
    foreach inst $tiles {
        refresh_box $inst
    }
}

# the L's arm beside the notch, east of the tile's west half
proc arm_box {inst width} {
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x_mid [expr {$x + $width / 2}]
    if {[$inst getOrient] eq "R0"} {
        return [list $x_mid [expr {$y + $height / 2}] [expr {$x + $width}] [expr {$y + $height}]]
    }
    return [list $x_mid $y [expr {$x + $width}] [expr {$y + $height / 2}]]
}

# an instance's box follows its master's size only when it is placed again
proc refresh_box {inst} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
