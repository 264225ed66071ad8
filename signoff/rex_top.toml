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

# resets, each pin sampled in two stages on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "the core reset pin is asynchronous and is sampled by the two-stage rex_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_q"]
reason = "the ring reset pin is asynchronous and is sampled by the two-stage rex_reset_sync on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.copy_q"]
to = ["u_ring_master.u_core_reset_sync.stage1_q"]
reason = "the ring master sees the core reset through its own two-flop rex_sync on ring_clk"

# The tile takes both clocks, so the search cannot tell which one launches its record port. The
# record word leaves the tile from u_record.rec_word_q on clk, and the tile's view times it on clk.
[[crossing]]
scheme = "other"
from = ["u_tile*.rec_data"]
to = ["gen_hub[*].u_hub.gen_lane[*].gen_stage.main_q", "gen_hub[*].u_hub.gen_lane[*].gen_stage.spare_q"]
reason = "the record word is launched on clk inside the tile and captured on clk in the hub, so no clock is crossed"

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

# feed points: the four M9 straps under each bump, as the power grid stage lists them in bumps.txt
# The two arrays are written by scripts/bump_sources.py (make bump-sources), and CI checks them.
# The tile's view carries no power, so each tile counts with the power of the tile's own sign-off
# run in the virus window (52.95 mW), rounded up.
[power]
macro_mw.rex_tile = 53.0
sources.VDD = [
    ["M9", 23.224, 29.12], ["M9", 28.024, 29.12], ["M9", 32.824, 29.12],
    ["M9", 37.624, 29.12], ["M9", 23.224, 79.12], ["M9", 28.024, 79.12],
    ["M9", 32.824, 79.12], ["M9", 37.624, 79.12], ["M9", 23.224, 129.12],
    ["M9", 28.024, 129.12], ["M9", 32.824, 129.12], ["M9", 37.624, 129.12],
    ["M9", 23.224, 179.12], ["M9", 28.024, 179.12], ["M9", 32.824, 179.12],
    ["M9", 37.624, 179.12], ["M9", 23.224, 229.12], ["M9", 28.024, 229.12],
    ["M9", 32.824, 229.12], ["M9", 37.624, 229.12], ["M9", 23.224, 279.12],
    ["M9", 28.024, 279.12], ["M9", 32.824, 279.12], ["M9", 37.624, 279.12],
    ["M9", 23.224, 329.12], ["M9", 28.024, 329.12], ["M9", 32.824, 329.12],
    ["M9", 37.624, 329.12], ["M9", 23.224, 379.12], ["M9", 28.024, 379.12],
    ["M9", 32.824, 379.12], ["M9", 37.624, 379.12], ["M9", 123.224, 29.12],
    ["M9", 128.024, 29.12], ["M9", 132.824, 29.12], ["M9", 137.624, 29.12],
    ["M9", 123.224, 79.12], ["M9", 128.024, 79.12], ["M9", 132.824, 79.12],
    ["M9", 137.624, 79.12], ["M9", 123.224, 129.12], ["M9", 128.024, 129.12],
    ["M9", 132.824, 129.12], ["M9", 137.624, 129.12], ["M9", 123.224, 179.12],
    ["M9", 128.024, 179.12], ["M9", 132.824, 179.12], ["M9", 137.624, 179.12],
    ["M9", 123.224, 229.12], ["M9", 128.024, 229.12], ["M9", 132.824, 229.12],
    ["M9", 137.624, 229.12], ["M9", 123.224, 279.12], ["M9", 128.024, 279.12],
    ["M9", 132.824, 279.12], ["M9", 137.624, 279.12], ["M9", 123.224, 329.12],
    ["M9", 128.024, 329.12], ["M9", 132.824, 329.12], ["M9", 137.624, 329.12],
    ["M9", 123.224, 379.12], ["M9", 128.024, 379.12], ["M9", 132.824, 379.12],
    ["M9", 137.624, 379.12], ["M9", 223.224, 29.12], ["M9", 228.024, 29.12],
    ["M9", 232.824, 29.12], ["M9", 237.624, 29.12], ["M9", 223.224, 79.12],
    ["M9", 228.024, 79.12], ["M9", 232.824, 79.12], ["M9", 237.624, 79.12],
    ["M9", 223.224, 129.12], ["M9", 228.024, 129.12], ["M9", 232.824, 129.12],
    ["M9", 237.624, 129.12], ["M9", 223.224, 179.12], ["M9", 228.024, 179.12],
    ["M9", 232.824, 179.12], ["M9", 237.624, 179.12], ["M9", 223.224, 229.12],
    ["M9", 228.024, 229.12], ["M9", 232.824, 229.12], ["M9", 237.624, 229.12],
    ["M9", 223.224, 279.12], ["M9", 228.024, 279.12], ["M9", 232.824, 279.12],
    ["M9", 237.624, 279.12], ["M9", 223.224, 329.12], ["M9", 228.024, 329.12],
    ["M9", 232.824, 329.12], ["M9", 237.624, 329.12], ["M9", 223.224, 379.12],
    ["M9", 228.024, 379.12], ["M9", 232.824, 379.12], ["M9", 237.624, 379.12],
    ["M9", 323.224, 29.12], ["M9", 328.024, 29.12], ["M9", 332.824, 29.12],
    ["M9", 337.624, 29.12], ["M9", 323.224, 79.12], ["M9", 328.024, 79.12],
    ["M9", 332.824, 79.12], ["M9", 337.624, 79.12], ["M9", 323.224, 129.12],
    ["M9", 328.024, 129.12], ["M9", 332.824, 129.12], ["M9", 337.624, 129.12],
    ["M9", 323.224, 179.12], ["M9", 328.024, 179.12], ["M9", 332.824, 179.12],
    ["M9", 337.624, 179.12], ["M9", 323.224, 229.12], ["M9", 328.024, 229.12],
    ["M9", 332.824, 229.12], ["M9", 337.624, 229.12], ["M9", 323.224, 279.12],
    ["M9", 328.024, 279.12], ["M9", 332.824, 279.12], ["M9", 337.624, 279.12],
    ["M9", 323.224, 329.12], ["M9", 328.024, 329.12], ["M9", 332.824, 329.12],
    ["M9", 337.624, 329.12], ["M9", 323.224, 379.12], ["M9", 328.024, 379.12],
    ["M9", 332.824, 379.12], ["M9", 337.624, 379.12], ["M9", 423.224, 29.12],
    ["M9", 428.024, 29.12], ["M9", 432.824, 29.12], ["M9", 437.624, 29.12],
    ["M9", 423.224, 79.12], ["M9", 428.024, 79.12], ["M9", 432.824, 79.12],
    ["M9", 437.624, 79.12], ["M9", 423.224, 129.12], ["M9", 428.024, 129.12],
    ["M9", 432.824, 129.12], ["M9", 437.624, 129.12], ["M9", 423.224, 179.12],
    ["M9", 428.024, 179.12], ["M9", 432.824, 179.12], ["M9", 437.624, 179.12],
    ["M9", 423.224, 229.12], ["M9", 428.024, 229.12], ["M9", 432.824, 229.12],
    ["M9", 437.624, 229.12], ["M9", 423.224, 279.12], ["M9", 428.024, 279.12],
    ["M9", 432.824, 279.12], ["M9", 437.624, 279.12], ["M9", 423.224, 329.12],
    ["M9", 428.024, 329.12], ["M9", 432.824, 329.12], ["M9", 437.624, 329.12],
    ["M9", 423.224, 379.12], ["M9", 428.024, 379.12], ["M9", 432.824, 379.12],
    ["M9", 437.624, 379.12], ["M9", 523.224, 29.12], ["M9", 528.024, 29.12],
    ["M9", 532.824, 29.12], ["M9", 537.624, 29.12], ["M9", 523.224, 79.12],
    ["M9", 528.024, 79.12], ["M9", 532.824, 79.12], ["M9", 537.624, 79.12],
    ["M9", 523.224, 129.12], ["M9", 528.024, 129.12], ["M9", 532.824, 129.12],
    ["M9", 537.624, 129.12], ["M9", 523.224, 179.12], ["M9", 528.024, 179.12],
    ["M9", 532.824, 179.12], ["M9", 537.624, 179.12], ["M9", 523.224, 229.12],
    ["M9", 528.024, 229.12], ["M9", 532.824, 229.12], ["M9", 537.624, 229.12],
    ["M9", 523.224, 279.12], ["M9", 528.024, 279.12], ["M9", 532.824, 279.12],
    ["M9", 537.624, 279.12], ["M9", 523.224, 329.12], ["M9", 528.024, 329.12],
    ["M9", 532.824, 329.12], ["M9", 537.624, 329.12], ["M9", 523.224, 379.12],
    ["M9", 528.024, 379.12], ["M9", 532.824, 379.12], ["M9", 537.624, 379.12]
]
sources.VSS = [
    ["M9", 73.224, 29.12], ["M9", 78.024, 29.12], ["M9", 82.824, 29.12],
    ["M9", 87.624, 29.12], ["M9", 73.224, 79.12], ["M9", 78.024, 79.12],
    ["M9", 82.824, 79.12], ["M9", 87.624, 79.12], ["M9", 73.224, 129.12],
    ["M9", 78.024, 129.12], ["M9", 82.824, 129.12], ["M9", 87.624, 129.12],
    ["M9", 73.224, 179.12], ["M9", 78.024, 179.12], ["M9", 82.824, 179.12],
    ["M9", 87.624, 179.12], ["M9", 73.224, 229.12], ["M9", 78.024, 229.12],
    ["M9", 82.824, 229.12], ["M9", 87.624, 229.12], ["M9", 73.224, 279.12],
    ["M9", 78.024, 279.12], ["M9", 82.824, 279.12], ["M9", 87.624, 279.12],
    ["M9", 73.224, 329.12], ["M9", 78.024, 329.12], ["M9", 82.824, 329.12],
    ["M9", 87.624, 329.12], ["M9", 73.224, 379.12], ["M9", 78.024, 379.12],
    ["M9", 82.824, 379.12], ["M9", 87.624, 379.12], ["M9", 173.224, 29.12],
    ["M9", 178.024, 29.12], ["M9", 182.824, 29.12], ["M9", 187.624, 29.12],
    ["M9", 173.224, 79.12], ["M9", 178.024, 79.12], ["M9", 182.824, 79.12],
    ["M9", 187.624, 79.12], ["M9", 173.224, 129.12], ["M9", 178.024, 129.12],
    ["M9", 182.824, 129.12], ["M9", 187.624, 129.12], ["M9", 173.224, 179.12],
    ["M9", 178.024, 179.12], ["M9", 182.824, 179.12], ["M9", 187.624, 179.12],
    ["M9", 173.224, 229.12], ["M9", 178.024, 229.12], ["M9", 182.824, 229.12],
    ["M9", 187.624, 229.12], ["M9", 173.224, 279.12], ["M9", 178.024, 279.12],
    ["M9", 182.824, 279.12], ["M9", 187.624, 279.12], ["M9", 173.224, 329.12],
    ["M9", 178.024, 329.12], ["M9", 182.824, 329.12], ["M9", 187.624, 329.12],
    ["M9", 173.224, 379.12], ["M9", 178.024, 379.12], ["M9", 182.824, 379.12],
    ["M9", 187.624, 379.12], ["M9", 273.224, 29.12], ["M9", 278.024, 29.12],
    ["M9", 282.824, 29.12], ["M9", 287.624, 29.12], ["M9", 273.224, 79.12],
    ["M9", 278.024, 79.12], ["M9", 282.824, 79.12], ["M9", 287.624, 79.12],
    ["M9", 273.224, 129.12], ["M9", 278.024, 129.12], ["M9", 282.824, 129.12],
    ["M9", 287.624, 129.12], ["M9", 273.224, 179.12], ["M9", 278.024, 179.12],
    ["M9", 282.824, 179.12], ["M9", 287.624, 179.12], ["M9", 273.224, 229.12],
    ["M9", 278.024, 229.12], ["M9", 282.824, 229.12], ["M9", 287.624, 229.12],
    ["M9", 273.224, 279.12], ["M9", 278.024, 279.12], ["M9", 282.824, 279.12],
    ["M9", 287.624, 279.12], ["M9", 273.224, 329.12], ["M9", 278.024, 329.12],
    ["M9", 282.824, 329.12], ["M9", 287.624, 329.12], ["M9", 273.224, 379.12],
    ["M9", 278.024, 379.12], ["M9", 282.824, 379.12], ["M9", 287.624, 379.12],
    ["M9", 373.224, 29.12], ["M9", 378.024, 29.12], ["M9", 382.824, 29.12],
    ["M9", 387.624, 29.12], ["M9", 373.224, 79.12], ["M9", 378.024, 79.12],
    ["M9", 382.824, 79.12], ["M9", 387.624, 79.12], ["M9", 373.224, 129.12],
    ["M9", 378.024, 129.12], ["M9", 382.824, 129.12], ["M9", 387.624, 129.12],
    ["M9", 373.224, 179.12], ["M9", 378.024, 179.12], ["M9", 382.824, 179.12],
    ["M9", 387.624, 179.12], ["M9", 373.224, 229.12], ["M9", 378.024, 229.12],
    ["M9", 382.824, 229.12], ["M9", 387.624, 229.12], ["M9", 373.224, 279.12],
    ["M9", 378.024, 279.12], ["M9", 382.824, 279.12], ["M9", 387.624, 279.12],
    ["M9", 373.224, 329.12], ["M9", 378.024, 329.12], ["M9", 382.824, 329.12],
    ["M9", 387.624, 329.12], ["M9", 373.224, 379.12], ["M9", 378.024, 379.12],
    ["M9", 382.824, 379.12], ["M9", 387.624, 379.12], ["M9", 473.224, 29.12],
    ["M9", 478.024, 29.12], ["M9", 482.824, 29.12], ["M9", 487.624, 29.12],
    ["M9", 473.224, 79.12], ["M9", 478.024, 79.12], ["M9", 482.824, 79.12],
    ["M9", 487.624, 79.12], ["M9", 473.224, 129.12], ["M9", 478.024, 129.12],
    ["M9", 482.824, 129.12], ["M9", 487.624, 129.12], ["M9", 473.224, 179.12],
    ["M9", 478.024, 179.12], ["M9", 482.824, 179.12], ["M9", 487.624, 179.12],
    ["M9", 473.224, 229.12], ["M9", 478.024, 229.12], ["M9", 482.824, 229.12],
    ["M9", 487.624, 229.12], ["M9", 473.224, 279.12], ["M9", 478.024, 279.12],
    ["M9", 482.824, 279.12], ["M9", 487.624, 279.12], ["M9", 473.224, 329.12],
    ["M9", 478.024, 329.12], ["M9", 482.824, 329.12], ["M9", 487.624, 329.12],
    ["M9", 473.224, 379.12], ["M9", 478.024, 379.12], ["M9", 482.824, 379.12],
    ["M9", 487.624, 379.12], ["M9", 573.224, 29.12], ["M9", 578.024, 29.12],
    ["M9", 582.824, 29.12], ["M9", 587.624, 29.12], ["M9", 573.224, 79.12],
    ["M9", 578.024, 79.12], ["M9", 582.824, 79.12], ["M9", 587.624, 79.12],
    ["M9", 573.224, 129.12], ["M9", 578.024, 129.12], ["M9", 582.824, 129.12],
    ["M9", 587.624, 129.12], ["M9", 573.224, 179.12], ["M9", 578.024, 179.12],
    ["M9", 582.824, 179.12], ["M9", 587.624, 179.12], ["M9", 573.224, 229.12],
    ["M9", 578.024, 229.12], ["M9", 582.824, 229.12], ["M9", 587.624, 229.12],
    ["M9", 573.224, 279.12], ["M9", 578.024, 279.12], ["M9", 582.824, 279.12],
    ["M9", 587.624, 279.12], ["M9", 573.224, 329.12], ["M9", 578.024, 329.12],
    ["M9", 582.824, 329.12], ["M9", 587.624, 329.12], ["M9", 573.224, 379.12],
    ["M9", 578.024, 379.12], ["M9", 582.824, 379.12], ["M9", 587.624, 379.12]
]
