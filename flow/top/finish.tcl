# Top finish

# read the design with the typical corner too
set ::env(CORNERS) {slow typical fast}
source flow/top/back_end.tcl
set stage_dir $::env(STAGE_DIR)
set base [file join $stage_dir $::env(DESIGN)]

# fill every row, the notches' too
# Decap cells carry metal of their own that may come too near the routed wires, so only fillers go in.
tiles_as_west_halves
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
tiles_whole

# check the routes against the rules once more
set drc_report [file join $stage_dir finish_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [count_router_violations $drc_report]
puts "finish: $violations router violations, [check_wiring] wiring faults"
if {$violations} {
    error "finish: $violations router violations in the finished top"
}

# every port but the clocks meets one buffer
set bare [bare_ports]
puts "finish: [llength $bare] ports meet anything but one buffer"
if {[llength $bare]} {
    error "finish: ports with no buffer of their own: [lrange $bare 0 9]"
}

# save the finished top and its netlist
save_stage

# extract, and write the parasitics for each corner
# The kit has one set of extraction rules, so the three files hold the same extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
    write_spef ${base}_$corner.spef
}

# time every mode at every corner on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
reread_constraints
report_scenes "finished "
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {func_slow bist_slow} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end -digits 1
}
foreach scene {func_fast shift_fast} {
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1
}
report_scan_enable

# stream the layout with the cells' and the tile's own layouts
# The SRAMs inside the tile have no layout and stay black boxes.
puts [exec $::env(PYTHON_EXE) flow/top/merge_gds.py --def $base.def --tech $::env(KLAYOUT_TECH) \
    --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(TILE_LEF) --gds {*}$::env(CELL_GDS) \
    --block rex_tile $::env(TILE_GDS) --allow-empty {^fake} --top $::env(DESIGN) --out $base.gds]
