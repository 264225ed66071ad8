# Tile ECO picture
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# read the names of the cells that the ECO added
set added {}
set input [open $::env(ADDED_CELLS)]
while {[gets $input name] >= 0} {
    if {$name ne ""} {
        lappend added $name
    }
}
close $input

# draw the whole tile with the added cells lit, then the area round class SRAM 0 and the image store
# The wrapper registers stand out in a colour of their own.
proc draw_pictures {} {
    global added
    set image [file rootname $::env(PICTURE_PNG)]
    set block [ord::get_db_block]
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Shape Types/Routing/*} visible false
    # Names keep the escaped brackets of the netlist, so each bracket and backslash match a ?.
    foreach name $added {
        set group [expr {[string match *select_q* $name] ? 1 : 0}]
        select -type Inst -name [string map {\\ ? [ ? ] ?} $name] -highlight $group
    }
    set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 800.0}]
    gui::fit
    save_image -resolution $resolution $image.png
    lassign $::env(PICTURE_AREA) x0 y0 x1 y1
    save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] ${image}_area.png
}
gui::show draw_pictures false
