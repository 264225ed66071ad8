# Top picture
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TILE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole layout, then the cells alone with each hub and stage in its own colour
proc draw_pictures {} {
    set image [file rootname $::env(PICTURE_PNG)]
    set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200.0}]
    gui::fit
    save_image -resolution $resolution $image.png
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Shape Types/Routing/*} visible false
    # Names keep the escaped brackets of the netlist, so each bracket and its backslash match two ?.
    for {set hub 0} {$hub < 3} {incr hub} {
        select -type Inst -name "gen_hub??$hub??*" -highlight $hub
    }
    select -type Inst -name "u_input*" -highlight 3
    select -type Inst -name "u_output*" -highlight 4
    select -type Inst -name "u_ring_master*" -highlight 5
    save_image -resolution $resolution ${image}_cells.png
}
gui::show draw_pictures false
