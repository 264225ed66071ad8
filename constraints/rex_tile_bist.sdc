# Tile constraints, memory BIST
set tile_mode bist
source constraints/rex_tile_common.tcl
