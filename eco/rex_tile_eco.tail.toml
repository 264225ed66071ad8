# the ECO against the release 1.0 tile
# Every release 1.0 cell keeps its place and size but the seventeen buffers of the controller's old
# select tree, which drive nothing once each wrapper has its own register and are taken out. The
# comparison leaves fillers aside.
[frozen]
start = "$build/rex_tile/finish/rex_tile.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["load_slew9965", "rebuffer5849", "rebuffer5850", "rebuffer5851", "rebuffer5852",
    "rebuffer5853", "rebuffer5854", "rebuffer5855", "rebuffer5857", "rebuffer5859", "rebuffer5862",
    "rebuffer5864", "rebuffer5865", "rebuffer5866", "rebuffer5867", "rebuffer6729", "rebuffer6730"]
reason = "the buffers of the controller's old select tree drive nothing once each SRAM wrapper registers the select"

# the ECO's own bounds
# The six registers and their inverters, a copy of each select multiplexer that synthesis shared
# between SRAMs, and the buffers that repair puts on the new nets, about 10% over the first full
# ECO's 2,008 cells and 5,259 nets. The nets count those that the router moved to make room.
[[goal]]
figure = "cells_added"
max = 2250

[[goal]]
figure = "nets_rerouted"
max = 5800
