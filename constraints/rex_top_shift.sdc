# Top constraints, scan shift
set top_mode shift
source constraints/rex_top_common.tcl
