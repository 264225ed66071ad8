# Delays of one level at one corner

# check the inputs
foreach name {SDF_DESIGN SDF_NETLIST SDF_LIBS SDF_SPEF SDF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_sdf: $name is not set"
    }
}
foreach path [concat $::env(SDF_NETLIST) $::env(SDF_LIBS) $::env(SDF_SPEF)] {
    if {![file isfile $path]} {
        error "write_sdf: $path is missing"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set start [clock seconds]

# read the corner's libraries and link the final netlist
# The first library sets the file's time unit, so a cell library goes ahead of the macros' views.
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_DESIGN)
puts "write_sdf: $::env(SDF_DESIGN), [llength [get_cells *]] instances"

# read the extracted parasitics
read_spef $::env(SDF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
puts "write_sdf: [string trim $annotation]"

# clocks, as the constraints define them
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# drive and load the ports as the constraints do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# report the mean clock arrival at the port registers, early and late
# The simulation aligns the bench's clock edges with these, as the port budgets count from them.
set inputs [all_inputs -no_clocks]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(scan_en|rst_n|ring_rst_n)$}]
set outputs [all_outputs]
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {![string match fake* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
set arrivals [open $::env(SDF_OUT).arrivals w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $name] {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $late]} {
        continue
    }
    set count [llength $late]
    set line [format "%s %d %.1f %.1f" $name $count [expr {[tcl::mathop::+ {*}$early] / $count}] \
        [expr {[tcl::mathop::+ {*}$late] / $count}]]
    puts $arrivals $line
    puts "write_sdf: clock, port registers, mean early and late arrival (ps): $line"
}
close $arrivals

# write the delays of every arc, whatever mode holds it
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "write_sdf: wrote $::env(SDF_OUT) in [expr {[clock seconds] - $start}] s"
