# the ECO against the release 1.0 top
# The top takes the changed tile's views and layout. It adds, removes and moves no cell, and routes
# again only the nets that meet the changed tile's new metal.
[frozen]
start = "$build/rex_top/finish/rex_top.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

# One top net met the changed tile's metal in the first full ECO; a few more are allowed for.
[[goal]]
figure = "nets_rerouted"
max = 5
