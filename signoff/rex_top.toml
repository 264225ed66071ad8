# Bayburt-REX top sign-off
include = "signoff/rex_top.limits.toml"
design = "design.json"

# the flows' output folder, -D build=FOLDER for a build kept elsewhere
# The tile's timing views, layout and sign-off report follow the same way: -D tile_views=FOLDER,
# -D tile_gds=FILE and -D tile_report=FILE.
[vars]
build = "build"
tile_views = "build/rex_tile/views"
tile_gds = "build/rex_tile/finish/rex_tile.gds"
tile_report = "build/signoff/rex_tile/report.json"

[files]
synth = "$build/rex_top/synth/rex_top.v"
def = "$build/rex_top/finish/rex_top.def"
gds = "$build/rex_top/finish/rex_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The top is laid out on the tile's abstract cut back to its L, which is the LEF named here.
[[macro]]
name = "rex_tile"
lef = "$build/rex_top/views/rex_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/rex_tile_slow.lib", typical = "$tile_views/rex_tile_typical.lib", fast = "$tile_views/rex_tile_fast.lib" }
report = "$tile_report"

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

# feed points: the three M9 straps under each bump, as the power grid stage lists them in bumps.txt
# The tile's view carries no power, so each tile counts with the power of the tile's own sign-off
# run in the virus window (52.95 mW), rounded up.
[power]
macro_mw.rex_tile = 53.0
sources.VDD = [
    ["M9", 25.624, 29.12], ["M9", 30.424, 29.12], ["M9", 35.224, 29.12],
    ["M9", 125.624, 29.12], ["M9", 130.424, 29.12], ["M9", 135.224, 29.12],
    ["M9", 225.624, 29.12], ["M9", 230.424, 29.12], ["M9", 235.224, 29.12],
    ["M9", 325.624, 29.12], ["M9", 330.424, 29.12], ["M9", 335.224, 29.12],
    ["M9", 425.624, 29.12], ["M9", 430.424, 29.12], ["M9", 435.224, 29.12],
    ["M9", 525.624, 29.12], ["M9", 530.424, 29.12], ["M9", 535.224, 29.12],
    ["M9", 25.624, 79.12], ["M9", 30.424, 79.12], ["M9", 35.224, 79.12],
    ["M9", 125.624, 79.12], ["M9", 130.424, 79.12], ["M9", 135.224, 79.12],
    ["M9", 225.624, 79.12], ["M9", 230.424, 79.12], ["M9", 235.224, 79.12],
    ["M9", 325.624, 79.12], ["M9", 330.424, 79.12], ["M9", 335.224, 79.12],
    ["M9", 425.624, 79.12], ["M9", 430.424, 79.12], ["M9", 435.224, 79.12],
    ["M9", 525.624, 79.12], ["M9", 530.424, 79.12], ["M9", 535.224, 79.12],
    ["M9", 25.624, 129.12], ["M9", 30.424, 129.12], ["M9", 35.224, 129.12],
    ["M9", 125.624, 129.12], ["M9", 130.424, 129.12], ["M9", 135.224, 129.12],
    ["M9", 225.624, 129.12], ["M9", 230.424, 129.12], ["M9", 235.224, 129.12],
    ["M9", 325.624, 129.12], ["M9", 330.424, 129.12], ["M9", 335.224, 129.12],
    ["M9", 425.624, 129.12], ["M9", 430.424, 129.12], ["M9", 435.224, 129.12],
    ["M9", 525.624, 129.12], ["M9", 530.424, 129.12], ["M9", 535.224, 129.12],
    ["M9", 25.624, 179.12], ["M9", 30.424, 179.12], ["M9", 35.224, 179.12],
    ["M9", 125.624, 179.12], ["M9", 130.424, 179.12], ["M9", 135.224, 179.12],
    ["M9", 225.624, 179.12], ["M9", 230.424, 179.12], ["M9", 235.224, 179.12],
    ["M9", 325.624, 179.12], ["M9", 330.424, 179.12], ["M9", 335.224, 179.12],
    ["M9", 425.624, 179.12], ["M9", 430.424, 179.12], ["M9", 435.224, 179.12],
    ["M9", 525.624, 179.12], ["M9", 530.424, 179.12], ["M9", 535.224, 179.12],
    ["M9", 25.624, 229.12], ["M9", 30.424, 229.12], ["M9", 35.224, 229.12],
    ["M9", 125.624, 229.12], ["M9", 130.424, 229.12], ["M9", 135.224, 229.12],
    ["M9", 225.624, 229.12], ["M9", 230.424, 229.12], ["M9", 235.224, 229.12],
    ["M9", 325.624, 229.12], ["M9", 330.424, 229.12], ["M9", 335.224, 229.12],
    ["M9", 425.624, 229.12], ["M9", 430.424, 229.12], ["M9", 435.224, 229.12],
    ["M9", 525.624, 229.12], ["M9", 530.424, 229.12], ["M9", 535.224, 229.12],
    ["M9", 25.624, 279.12], ["M9", 30.424, 279.12], ["M9", 35.224, 279.12],
    ["M9", 125.624, 279.12], ["M9", 130.424, 279.12], ["M9", 135.224, 279.12],
    ["M9", 225.624, 279.12], ["M9", 230.424, 279.12], ["M9", 235.224, 279.12],
    ["M9", 325.624, 279.12], ["M9", 330.424, 279.12], ["M9", 335.224, 279.12],
    ["M9", 425.624, 279.12], ["M9", 430.424, 279.12], ["M9", 435.224, 279.12],
    ["M9", 525.624, 279.12], ["M9", 530.424, 279.12], ["M9", 535.224, 279.12],
    ["M9", 25.624, 329.12], ["M9", 30.424, 329.12], ["M9", 35.224, 329.12],
    ["M9", 125.624, 329.12], ["M9", 130.424, 329.12], ["M9", 135.224, 329.12],
    ["M9", 225.624, 329.12], ["M9", 230.424, 329.12], ["M9", 235.224, 329.12],
    ["M9", 325.624, 329.12], ["M9", 330.424, 329.12], ["M9", 335.224, 329.12],
    ["M9", 425.624, 329.12], ["M9", 430.424, 329.12], ["M9", 435.224, 329.12],
    ["M9", 525.624, 329.12], ["M9", 530.424, 329.12], ["M9", 535.224, 329.12],
    ["M9", 25.624, 379.12], ["M9", 30.424, 379.12], ["M9", 35.224, 379.12],
    ["M9", 125.624, 379.12], ["M9", 130.424, 379.12], ["M9", 135.224, 379.12],
    ["M9", 225.624, 379.12], ["M9", 230.424, 379.12], ["M9", 235.224, 379.12],
    ["M9", 325.624, 379.12], ["M9", 330.424, 379.12], ["M9", 335.224, 379.12],
    ["M9", 425.624, 379.12], ["M9", 430.424, 379.12], ["M9", 435.224, 379.12],
    ["M9", 525.624, 379.12], ["M9", 530.424, 379.12], ["M9", 535.224, 379.12],
]
sources.VSS = [
    ["M9", 75.624, 29.12], ["M9", 80.424, 29.12], ["M9", 85.224, 29.12],
    ["M9", 175.624, 29.12], ["M9", 180.424, 29.12], ["M9", 185.224, 29.12],
    ["M9", 275.624, 29.12], ["M9", 280.424, 29.12], ["M9", 285.224, 29.12],
    ["M9", 375.624, 29.12], ["M9", 380.424, 29.12], ["M9", 385.224, 29.12],
    ["M9", 475.624, 29.12], ["M9", 480.424, 29.12], ["M9", 485.224, 29.12],
    ["M9", 575.624, 29.12], ["M9", 580.424, 29.12], ["M9", 585.224, 29.12],
    ["M9", 75.624, 79.12], ["M9", 80.424, 79.12], ["M9", 85.224, 79.12],
    ["M9", 175.624, 79.12], ["M9", 180.424, 79.12], ["M9", 185.224, 79.12],
    ["M9", 275.624, 79.12], ["M9", 280.424, 79.12], ["M9", 285.224, 79.12],
    ["M9", 375.624, 79.12], ["M9", 380.424, 79.12], ["M9", 385.224, 79.12],
    ["M9", 475.624, 79.12], ["M9", 480.424, 79.12], ["M9", 485.224, 79.12],
    ["M9", 575.624, 79.12], ["M9", 580.424, 79.12], ["M9", 585.224, 79.12],
    ["M9", 75.624, 129.12], ["M9", 80.424, 129.12], ["M9", 85.224, 129.12],
    ["M9", 175.624, 129.12], ["M9", 180.424, 129.12], ["M9", 185.224, 129.12],
    ["M9", 275.624, 129.12], ["M9", 280.424, 129.12], ["M9", 285.224, 129.12],
    ["M9", 375.624, 129.12], ["M9", 380.424, 129.12], ["M9", 385.224, 129.12],
    ["M9", 475.624, 129.12], ["M9", 480.424, 129.12], ["M9", 485.224, 129.12],
    ["M9", 575.624, 129.12], ["M9", 580.424, 129.12], ["M9", 585.224, 129.12],
    ["M9", 75.624, 179.12], ["M9", 80.424, 179.12], ["M9", 85.224, 179.12],
    ["M9", 175.624, 179.12], ["M9", 180.424, 179.12], ["M9", 185.224, 179.12],
    ["M9", 275.624, 179.12], ["M9", 280.424, 179.12], ["M9", 285.224, 179.12],
    ["M9", 375.624, 179.12], ["M9", 380.424, 179.12], ["M9", 385.224, 179.12],
    ["M9", 475.624, 179.12], ["M9", 480.424, 179.12], ["M9", 485.224, 179.12],
    ["M9", 575.624, 179.12], ["M9", 580.424, 179.12], ["M9", 585.224, 179.12],
    ["M9", 75.624, 229.12], ["M9", 80.424, 229.12], ["M9", 85.224, 229.12],
    ["M9", 175.624, 229.12], ["M9", 180.424, 229.12], ["M9", 185.224, 229.12],
    ["M9", 275.624, 229.12], ["M9", 280.424, 229.12], ["M9", 285.224, 229.12],
    ["M9", 375.624, 229.12], ["M9", 380.424, 229.12], ["M9", 385.224, 229.12],
    ["M9", 475.624, 229.12], ["M9", 480.424, 229.12], ["M9", 485.224, 229.12],
    ["M9", 575.624, 229.12], ["M9", 580.424, 229.12], ["M9", 585.224, 229.12],
    ["M9", 75.624, 279.12], ["M9", 80.424, 279.12], ["M9", 85.224, 279.12],
    ["M9", 175.624, 279.12], ["M9", 180.424, 279.12], ["M9", 185.224, 279.12],
    ["M9", 275.624, 279.12], ["M9", 280.424, 279.12], ["M9", 285.224, 279.12],
    ["M9", 375.624, 279.12], ["M9", 380.424, 279.12], ["M9", 385.224, 279.12],
    ["M9", 475.624, 279.12], ["M9", 480.424, 279.12], ["M9", 485.224, 279.12],
    ["M9", 575.624, 279.12], ["M9", 580.424, 279.12], ["M9", 585.224, 279.12],
    ["M9", 75.624, 329.12], ["M9", 80.424, 329.12], ["M9", 85.224, 329.12],
    ["M9", 175.624, 329.12], ["M9", 180.424, 329.12], ["M9", 185.224, 329.12],
    ["M9", 275.624, 329.12], ["M9", 280.424, 329.12], ["M9", 285.224, 329.12],
    ["M9", 375.624, 329.12], ["M9", 380.424, 329.12], ["M9", 385.224, 329.12],
    ["M9", 475.624, 329.12], ["M9", 480.424, 329.12], ["M9", 485.224, 329.12],
    ["M9", 575.624, 329.12], ["M9", 580.424, 329.12], ["M9", 585.224, 329.12],
    ["M9", 75.624, 379.12], ["M9", 80.424, 379.12], ["M9", 85.224, 379.12],
    ["M9", 175.624, 379.12], ["M9", 180.424, 379.12], ["M9", 185.224, 379.12],
    ["M9", 275.624, 379.12], ["M9", 280.424, 379.12], ["M9", 285.224, 379.12],
    ["M9", 375.624, 379.12], ["M9", 380.424, 379.12], ["M9", 385.224, 379.12],
    ["M9", 475.624, 379.12], ["M9", 480.424, 379.12], ["M9", 485.224, 379.12],
    ["M9", 575.624, 379.12], ["M9", 580.424, 379.12], ["M9", 585.224, 379.12],
]
