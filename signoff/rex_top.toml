# Bayburt-REX top sign-off
include = "signoff/rex_top.limits.toml"
design = "design.json"

[files]
synth = "build/rex_top/synth/rex_top.v"
def = "build/rex_top/place/rex_top.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rex_tile"
lef = "build/rex_tile/abstract/rex_tile.lef"
lib = { slow = "build/rex_tile/abstract/rex_tile_slow.lib", typical = "build/rex_tile/abstract/rex_tile_typical.lib", fast = "build/rex_tile/abstract/rex_tile_fast.lib" }
report = "build/signoff/rex_tile"

[[mode]]
name = "func"
sdc = ["constraints/rex_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rex_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rex_top_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ports that the specification's budgets leave out
[[timing.port]]
name = "ring_in_ready"
modes = ["func", "bist"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in[15]"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
