# Bayburt-REX tile sign-off
include = "signoff/rex_tile.limits.toml"
design = "designs/rex_tile.json"

[files]
synth = "build/rex_tile/synth/rex_tile.v"
def = "build/rex_tile/place/rex_tile.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rex_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rex_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rex_tile_bist.sdc"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"
