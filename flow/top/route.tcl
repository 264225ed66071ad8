# Top routing
source flow/top/back_end.tcl
set stage_dir $::env(STAGE_DIR)

# repair the scan enable tree again, since timing and hold repair have moved and sized its loads
tiles_as_west_halves
repair_scan_enable
detailed_placement
tiles_whole

# time the tree on placement estimates, with the port budgets on the mean arrival
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement
report_scenes "placed "

# route globally, stopping on any overflow
global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose

# repair on the global routes and route the changes again
estimate_parasitics -global_routing
report_scenes "global "
tiles_as_west_halves
repair_design
repair_timing -setup -setup_margin 5
hold_margin_on_inputs
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
hold_margin_on_inputs 0
detailed_placement
check_placement -verbose
tiles_whole
global_route -congestion_report_file [file join $stage_dir congestion_repaired.rpt] -verbose
estimate_parasitics -global_routing
report_scenes "repaired "

# go on to detailed routing only with setup nearly met
# A miss of more than 2% of the core period is not closed by routed repair, so it goes back to the tree.
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack_scene $scene max }]]
if {$worst_setup < -0.02 * 909e-12} {
    error "route: setup misses by [format %.1f [expr {-1e12 * $worst_setup}]] ps at global route"
}
puts "route: [check_antennas] antenna violations on global routes"

# route in detail, M8 and M9 left to the grid
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

# repair on extracted parasitics, routing each round
# The repair legalizes its cells itself, so the tiles are shown as their west halves while it runs.
# Shown whole, they pushed the hubs' cells out of the notches, up to 140 um away.
tiles_as_west_halves
hold_margin_on_inputs
repair_routed_timing -setup_margin 3 -hold_margin 3 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
hold_margin_on_inputs 0
tiles_whole

# check the routes, then save them ahead of extraction, which drops the router's patches
set drc_report [file join $stage_dir route_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [count_router_violations $drc_report]
puts "route: $violations router violations, [check_antennas] antenna violations, [check_wiring] wiring faults"
if {$violations} {
    error "route: $violations router violations are left"
}
save_stage

# time the routed top on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes "routed "
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scan_enable
