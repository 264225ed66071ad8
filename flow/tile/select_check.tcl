# SRAM select path check
read_db $::env(STAGE_INPUT)
source flow/tile/select_paths.tcl
check_select_paths "select paths"
