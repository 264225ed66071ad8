# Top timing view of one corner

# read the functional constraints without the ports' driving cell, which the chip counts itself
set top_views 1
set ::env(SDC_MODES) [list func constraints/rex_top_func.sdc]
source flow/top/back_end.tcl
set corner $::env(CORNERS)

# time the finished top on extracted parasitics, the port budgets on the mean arrival
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
reread_constraints
report_scenes "view "
report_clock_tree

# write the functional mode's view
set view [file join $::env(STAGE_DIR) $::env(DESIGN)_$corner.lib]
write_timing_model -scene func_$corner -library_name $::env(DESIGN)_$corner $view
puts "view: wrote $view"
