# Top placement
source flow/top/setup.tcl

# place with each tile shown as its west half, so that the notches take cells
tiles_as_west_halves
global_placement -timing_driven -density $place_density

# buffer the large nets, mend the late paths and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
tiles_whole

save_stage

# placed timing, functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
