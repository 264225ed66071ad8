# Tile timing view of one corner

# read the constraints without the ports' driving cell, which the top counts itself
set tile_views 1
source flow/tile/back_end.tcl
set corner $::env(CORNERS)

# time the finished tile on extracted parasitics, the port budgets on the mean arrival
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
reread_constraints
report_scenes "view "
report_clock_tree

# write the functional mode's view and the corner's parasitics
set base [file join $::env(STAGE_DIR) $::env(DESIGN)_$corner]
write_timing_model -scene func_$corner -library_name $::env(DESIGN)_$corner $base.lib
write_spef $base.spef
puts "view: wrote $base.lib and $base.spef"
