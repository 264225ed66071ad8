# Tile constraints, scan shift
set tile_mode shift
source constraints/rex_tile_common.tcl
