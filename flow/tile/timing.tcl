# Tile timing of one mode
source flow/tile/setup.tcl

# estimate the wires from the placement
estimate_parasitics -placement

# report the slack of the mode
puts "mode $::env(MODE) corner slow"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# list the worst paths
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# list the worst paths into and out of the SRAMs
report_checks -path_delay max -to [get_pins {*u_macro/*}] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from [get_cells {*u_macro}] -group_path_count 5 -format end -digits 1
