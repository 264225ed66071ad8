# Tile finish

# read the design with the typical corner too
set ::env(CORNERS) {slow typical fast}
source flow/tile/back_end.tcl
set stage_dir $::env(STAGE_DIR)
set base [file join $stage_dir $::env(DESIGN)]

# fill every row, each gap with fillers of its neighbours' threshold voltage
# Decap cells carry metal of their own that may come too near the routed wires, so only fillers go in.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# check the routes against the rules once more
set drc_report [file join $stage_dir finish_drc.rpt]
detailed_route -check_only -output_drc $drc_report
lassign [count_violations $drc_report] violations at_notch
puts "finish: $violations router violations and $at_notch where ports meet the notch, [check_wiring] wiring faults"
if {$violations} {
    error "finish: $violations router violations in the finished tile"
}

# save the finished tile and its netlist
save_stage
write_verilog $base.v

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

# write each mode's constraints for the hand-off, with the port budgets resolved on the tree
foreach {mode sdc} $::env(SDC_MODES) {
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode [file join $stage_dir $::env(DESIGN)_$mode.sdc]
}
report_scan_enable

# stream the layout with the cells' own layouts
# The fakeram and fakeregfile macros have no layout: they stay black boxes with their LEF pins drawn.
puts [exec $::env(PYTHON_EXE) flow/tile/merge_gds.py --def $base.def --tech $::env(KLAYOUT_TECH) \
    --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) --gds {*}$::env(CELL_GDS) \
    --allow-empty {^fake} --lef-pins --top $::env(DESIGN) --out $base.gds]
