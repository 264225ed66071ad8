# Top constraints, memory BIST
set top_mode bist
source constraints/rex_top_common.tcl
