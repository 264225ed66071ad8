# Synthesis of one level
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]

# read libraries, cells in Vt order, macros last
set_thread_count [setting SYNTH_THREADS 4]
foreach lib [concat [setting SYNTH_CELL_LIBS] [setting SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# keep every register of the text, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# keep the named modules whole, so that layout can find their cells by name
set keep [setting SYNTH_KEEP]
if {[llength $keep]} {
    set_keep_hierarchy {*}$keep
}

# read the design
set box_options {}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}[setting SYNTH_FILES]
link_design $top
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# build and report
synthesize
report_results
stat -flat
report_checks -path_count 20 -format end
report_checks -path_count 3
write_netlist -flat -paths $netlist
