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
# between SRAMs, the buffers that repair puts on the new nets and the fillers in the sites left over,
# about 10% over the first ECO's 2,638 cells and 2,664 nets.
[[goal]]
figure = "cells_added"
max = 2900

[[goal]]
figure = "nets_rerouted"
max = 2950
