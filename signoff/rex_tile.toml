# Bayburt-REX tile sign-off
include = "signoff/rex_tile.limits.toml"
design = "designs/rex_tile.json"

# the flows' output folder, -D build=FOLDER for a build kept elsewhere
[vars]
build = "build"

[files]
synth = "$build/rex_tile/synth/rex_tile.v"
def = "$build/rex_tile/finish/rex_tile.def"
gds = "$build/rex_tile/finish/rex_tile.gds"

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

# port budgets: both sides of a tile port are registered, so each side takes
# half of the period after the setup uncertainty
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.9865]
output_ns = [0.0, 1.9865]

[[timing.port]]
name = "scan_*[15]"
modes = ["func", "bist"]
input_ns = [0.0, 1.9865]
output_ns = [0.0, 1.9865]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"
