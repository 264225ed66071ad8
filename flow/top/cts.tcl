# Top clock tree
source flow/top/back_end.tcl
set block [ord::get_db_block]

# place new cells with each tile shown as its west half, so that the hubs keep their notches
tiles_as_west_halves

# buffer the ports and repair the scan enable tree and the scan wires
buffer_ports -inputs -outputs
buffer_bare_ports
repair_scan_enable
detailed_placement

# build both trees from LVT buffers, balanced against the tiles' own trees
# The tree builder takes the tree inside each tile from its view's max_clock_tree_path, so the
# tile clock pins are driven early by that much. Clock wires are priced as M5 while the tree is
# built, and -apply_ndr none avoids ODB-0445 in the repair after it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list [lmap drive $clock_buffers { string cat BUFx $drive _ASAP7_75t_L }] \
    -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
report_cts
set_extraction_rules_file $::env(RCX_RULES)

# give a tree to any clock port that still drives registers itself
foreach port {clk ring_clk} {
    set registers [llength [lsearch -all -glob [lmap iterm [[$block findNet $port] getITerms] {
        [[$iterm getInst] getMaster] getName }] SDFH*]]
    if {$registers} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $port] \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        puts "cts: $port drove $registers registers itself, now through ${port}_root_buffer"
    }
}
global_connect

# time the tree, with the port budgets on the registers nearest the mean arrival
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement
report_scenes "tree "

# repair setup, then hold, which binds at the fast corner
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose
tiles_whole
estimate_parasitics -placement
report_scenes "repaired "

save_stage

# report the trees
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
