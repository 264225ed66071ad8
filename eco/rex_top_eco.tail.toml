# the ECO against the release 1.0 top
# The top takes the changed tile's views and layout and changes nothing of its own.
[frozen]
start = "$build/rex_top/finish/rex_top.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
