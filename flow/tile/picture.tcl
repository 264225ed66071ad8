# Tile picture
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the whole layout, the cells alone, and the engines' registers in eight colours
proc draw_pictures {} {
    set image [file rootname $::env(PICTURE_PNG)]
    set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200.0}]
    gui::fit
    save_image -resolution $resolution $image.png
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Shape Types/Routing/*} visible false
    save_image -resolution $resolution ${image}_cells.png
    # Names keep the escaped brackets of the netlist, so each bracket and its backslash match two ?.
    for {set engine 0} {$engine < 8} {incr engine} {
        select -type Inst -name "gen_engine??$engine??*" -highlight $engine
    }
    save_image -resolution $resolution ${image}_engines.png
}
gui::show draw_pictures false
