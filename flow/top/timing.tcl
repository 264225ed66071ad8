# Top timing of one mode
source flow/top/setup.tcl

# wires from the placement
estimate_parasitics -placement

# summary
puts "mode $::env(MODE) corner slow"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
