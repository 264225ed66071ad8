# Tile session setup
source flow/tile/config.tcl
set_thread_count $::env(THREADS)

# read the design, from the netlist or from the previous stage
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $::env(DESIGN)
} else {
    read_db $stage_input
}

# read the constraints of each mode, each timed at the slow corner
set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
foreach {mode sdc} $::env(SDC_MODES) {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $libs
}
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
if {[file extension $stage_input] ne ".v"} {
    set_routing_layers -signal $signal_layers
}

# save the stage as the next one reads it, and as DEF for the other tools
proc save_stage {} {
    set base [file join $::env(STAGE_DIR) $::env(DESIGN)]
    write_db $base.odb
    write_def $base.def
}
