# Tile constraints, functional mode
set tile_mode func
source constraints/rex_tile_common.tcl
