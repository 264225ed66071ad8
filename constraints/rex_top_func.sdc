# Top constraints, functional mode
set top_mode func
source constraints/rex_top_common.tcl
