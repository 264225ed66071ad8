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
    ["M9", 24.024, 29.12], ["M9", 27.224, 29.12], ["M9", 30.424, 29.12],
    ["M9", 33.624, 29.12], ["M9", 36.824, 29.12], ["M9", 24.024, 79.12],
    ["M9", 27.224, 79.12], ["M9", 30.424, 79.12], ["M9", 33.624, 79.12],
    ["M9", 36.824, 79.12], ["M9", 24.024, 129.12], ["M9", 27.224, 129.12],
    ["M9", 30.424, 129.12], ["M9", 33.624, 129.12], ["M9", 36.824, 129.12],
    ["M9", 24.024, 179.12], ["M9", 27.224, 179.12], ["M9", 30.424, 179.12],
    ["M9", 33.624, 179.12], ["M9", 36.824, 179.12], ["M9", 24.024, 229.12],
    ["M9", 27.224, 229.12], ["M9", 30.424, 229.12], ["M9", 33.624, 229.12],
    ["M9", 36.824, 229.12], ["M9", 24.024, 279.12], ["M9", 27.224, 279.12],
    ["M9", 30.424, 279.12], ["M9", 33.624, 279.12], ["M9", 36.824, 279.12],
    ["M9", 24.024, 329.12], ["M9", 27.224, 329.12], ["M9", 30.424, 329.12],
    ["M9", 33.624, 329.12], ["M9", 36.824, 329.12], ["M9", 24.024, 379.12],
    ["M9", 27.224, 379.12], ["M9", 30.424, 379.12], ["M9", 33.624, 379.12],
    ["M9", 36.824, 379.12], ["M9", 124.024, 29.12], ["M9", 127.224, 29.12],
    ["M9", 130.424, 29.12], ["M9", 133.624, 29.12], ["M9", 136.824, 29.12],
    ["M9", 124.024, 79.12], ["M9", 127.224, 79.12], ["M9", 130.424, 79.12],
    ["M9", 133.624, 79.12], ["M9", 136.824, 79.12], ["M9", 124.024, 129.12],
    ["M9", 127.224, 129.12], ["M9", 130.424, 129.12], ["M9", 133.624, 129.12],
    ["M9", 136.824, 129.12], ["M9", 124.024, 179.12], ["M9", 127.224, 179.12],
    ["M9", 130.424, 179.12], ["M9", 133.624, 179.12], ["M9", 136.824, 179.12],
    ["M9", 124.024, 229.12], ["M9", 127.224, 229.12], ["M9", 130.424, 229.12],
    ["M9", 133.624, 229.12], ["M9", 136.824, 229.12], ["M9", 124.024, 279.12],
    ["M9", 127.224, 279.12], ["M9", 130.424, 279.12], ["M9", 133.624, 279.12],
    ["M9", 136.824, 279.12], ["M9", 124.024, 329.12], ["M9", 127.224, 329.12],
    ["M9", 130.424, 329.12], ["M9", 133.624, 329.12], ["M9", 136.824, 329.12],
    ["M9", 124.024, 379.12], ["M9", 127.224, 379.12], ["M9", 130.424, 379.12],
    ["M9", 133.624, 379.12], ["M9", 136.824, 379.12], ["M9", 224.024, 29.12],
    ["M9", 227.224, 29.12], ["M9", 230.424, 29.12], ["M9", 233.624, 29.12],
    ["M9", 236.824, 29.12], ["M9", 224.024, 79.12], ["M9", 227.224, 79.12],
    ["M9", 230.424, 79.12], ["M9", 233.624, 79.12], ["M9", 236.824, 79.12],
    ["M9", 224.024, 129.12], ["M9", 227.224, 129.12], ["M9", 230.424, 129.12],
    ["M9", 233.624, 129.12], ["M9", 236.824, 129.12], ["M9", 224.024, 179.12],
    ["M9", 227.224, 179.12], ["M9", 230.424, 179.12], ["M9", 233.624, 179.12],
    ["M9", 236.824, 179.12], ["M9", 224.024, 229.12], ["M9", 227.224, 229.12],
    ["M9", 230.424, 229.12], ["M9", 233.624, 229.12], ["M9", 236.824, 229.12],
    ["M9", 224.024, 279.12], ["M9", 227.224, 279.12], ["M9", 230.424, 279.12],
    ["M9", 233.624, 279.12], ["M9", 236.824, 279.12], ["M9", 224.024, 329.12],
    ["M9", 227.224, 329.12], ["M9", 230.424, 329.12], ["M9", 233.624, 329.12],
    ["M9", 236.824, 329.12], ["M9", 224.024, 379.12], ["M9", 227.224, 379.12],
    ["M9", 230.424, 379.12], ["M9", 233.624, 379.12], ["M9", 236.824, 379.12],
    ["M9", 324.024, 29.12], ["M9", 327.224, 29.12], ["M9", 330.424, 29.12],
    ["M9", 333.624, 29.12], ["M9", 336.824, 29.12], ["M9", 324.024, 79.12],
    ["M9", 327.224, 79.12], ["M9", 330.424, 79.12], ["M9", 333.624, 79.12],
    ["M9", 336.824, 79.12], ["M9", 324.024, 129.12], ["M9", 327.224, 129.12],
    ["M9", 330.424, 129.12], ["M9", 333.624, 129.12], ["M9", 336.824, 129.12],
    ["M9", 324.024, 179.12], ["M9", 327.224, 179.12], ["M9", 330.424, 179.12],
    ["M9", 333.624, 179.12], ["M9", 336.824, 179.12], ["M9", 324.024, 229.12],
    ["M9", 327.224, 229.12], ["M9", 330.424, 229.12], ["M9", 333.624, 229.12],
    ["M9", 336.824, 229.12], ["M9", 324.024, 279.12], ["M9", 327.224, 279.12],
    ["M9", 330.424, 279.12], ["M9", 333.624, 279.12], ["M9", 336.824, 279.12],
    ["M9", 324.024, 329.12], ["M9", 327.224, 329.12], ["M9", 330.424, 329.12],
    ["M9", 333.624, 329.12], ["M9", 336.824, 329.12], ["M9", 324.024, 379.12],
    ["M9", 327.224, 379.12], ["M9", 330.424, 379.12], ["M9", 333.624, 379.12],
    ["M9", 336.824, 379.12], ["M9", 424.024, 29.12], ["M9", 427.224, 29.12],
    ["M9", 430.424, 29.12], ["M9", 433.624, 29.12], ["M9", 436.824, 29.12],
    ["M9", 424.024, 79.12], ["M9", 427.224, 79.12], ["M9", 430.424, 79.12],
    ["M9", 433.624, 79.12], ["M9", 436.824, 79.12], ["M9", 424.024, 129.12],
    ["M9", 427.224, 129.12], ["M9", 430.424, 129.12], ["M9", 433.624, 129.12],
    ["M9", 436.824, 129.12], ["M9", 424.024, 179.12], ["M9", 427.224, 179.12],
    ["M9", 430.424, 179.12], ["M9", 433.624, 179.12], ["M9", 436.824, 179.12],
    ["M9", 424.024, 229.12], ["M9", 427.224, 229.12], ["M9", 430.424, 229.12],
    ["M9", 433.624, 229.12], ["M9", 436.824, 229.12], ["M9", 424.024, 279.12],
    ["M9", 427.224, 279.12], ["M9", 430.424, 279.12], ["M9", 433.624, 279.12],
    ["M9", 436.824, 279.12], ["M9", 424.024, 329.12], ["M9", 427.224, 329.12],
    ["M9", 430.424, 329.12], ["M9", 433.624, 329.12], ["M9", 436.824, 329.12],
    ["M9", 424.024, 379.12], ["M9", 427.224, 379.12], ["M9", 430.424, 379.12],
    ["M9", 433.624, 379.12], ["M9", 436.824, 379.12], ["M9", 524.024, 29.12],
    ["M9", 527.224, 29.12], ["M9", 530.424, 29.12], ["M9", 533.624, 29.12],
    ["M9", 536.824, 29.12], ["M9", 524.024, 79.12], ["M9", 527.224, 79.12],
    ["M9", 530.424, 79.12], ["M9", 533.624, 79.12], ["M9", 536.824, 79.12],
    ["M9", 524.024, 129.12], ["M9", 527.224, 129.12], ["M9", 530.424, 129.12],
    ["M9", 533.624, 129.12], ["M9", 536.824, 129.12], ["M9", 524.024, 179.12],
    ["M9", 527.224, 179.12], ["M9", 530.424, 179.12], ["M9", 533.624, 179.12],
    ["M9", 536.824, 179.12], ["M9", 524.024, 229.12], ["M9", 527.224, 229.12],
    ["M9", 530.424, 229.12], ["M9", 533.624, 229.12], ["M9", 536.824, 229.12],
    ["M9", 524.024, 279.12], ["M9", 527.224, 279.12], ["M9", 530.424, 279.12],
    ["M9", 533.624, 279.12], ["M9", 536.824, 279.12], ["M9", 524.024, 329.12],
    ["M9", 527.224, 329.12], ["M9", 530.424, 329.12], ["M9", 533.624, 329.12],
    ["M9", 536.824, 329.12], ["M9", 524.024, 379.12], ["M9", 527.224, 379.12],
    ["M9", 530.424, 379.12], ["M9", 533.624, 379.12], ["M9", 536.824, 379.12]
]
sources.VSS = [
    ["M9", 74.024, 29.12], ["M9", 77.224, 29.12], ["M9", 80.424, 29.12],
    ["M9", 83.624, 29.12], ["M9", 86.824, 29.12], ["M9", 74.024, 79.12],
    ["M9", 77.224, 79.12], ["M9", 80.424, 79.12], ["M9", 83.624, 79.12],
    ["M9", 86.824, 79.12], ["M9", 74.024, 129.12], ["M9", 77.224, 129.12],
    ["M9", 80.424, 129.12], ["M9", 83.624, 129.12], ["M9", 86.824, 129.12],
    ["M9", 74.024, 179.12], ["M9", 77.224, 179.12], ["M9", 80.424, 179.12],
    ["M9", 83.624, 179.12], ["M9", 86.824, 179.12], ["M9", 74.024, 229.12],
    ["M9", 77.224, 229.12], ["M9", 80.424, 229.12], ["M9", 83.624, 229.12],
    ["M9", 86.824, 229.12], ["M9", 74.024, 279.12], ["M9", 77.224, 279.12],
    ["M9", 80.424, 279.12], ["M9", 83.624, 279.12], ["M9", 86.824, 279.12],
    ["M9", 74.024, 329.12], ["M9", 77.224, 329.12], ["M9", 80.424, 329.12],
    ["M9", 83.624, 329.12], ["M9", 86.824, 329.12], ["M9", 74.024, 379.12],
    ["M9", 77.224, 379.12], ["M9", 80.424, 379.12], ["M9", 83.624, 379.12],
    ["M9", 86.824, 379.12], ["M9", 174.024, 29.12], ["M9", 177.224, 29.12],
    ["M9", 180.424, 29.12], ["M9", 183.624, 29.12], ["M9", 186.824, 29.12],
    ["M9", 174.024, 79.12], ["M9", 177.224, 79.12], ["M9", 180.424, 79.12],
    ["M9", 183.624, 79.12], ["M9", 186.824, 79.12], ["M9", 174.024, 129.12],
    ["M9", 177.224, 129.12], ["M9", 180.424, 129.12], ["M9", 183.624, 129.12],
    ["M9", 186.824, 129.12], ["M9", 174.024, 179.12], ["M9", 177.224, 179.12],
    ["M9", 180.424, 179.12], ["M9", 183.624, 179.12], ["M9", 186.824, 179.12],
    ["M9", 174.024, 229.12], ["M9", 177.224, 229.12], ["M9", 180.424, 229.12],
    ["M9", 183.624, 229.12], ["M9", 186.824, 229.12], ["M9", 174.024, 279.12],
    ["M9", 177.224, 279.12], ["M9", 180.424, 279.12], ["M9", 183.624, 279.12],
    ["M9", 186.824, 279.12], ["M9", 174.024, 329.12], ["M9", 177.224, 329.12],
    ["M9", 180.424, 329.12], ["M9", 183.624, 329.12], ["M9", 186.824, 329.12],
    ["M9", 174.024, 379.12], ["M9", 177.224, 379.12], ["M9", 180.424, 379.12],
    ["M9", 183.624, 379.12], ["M9", 186.824, 379.12], ["M9", 274.024, 29.12],
    ["M9", 277.224, 29.12], ["M9", 280.424, 29.12], ["M9", 283.624, 29.12],
    ["M9", 286.824, 29.12], ["M9", 274.024, 79.12], ["M9", 277.224, 79.12],
    ["M9", 280.424, 79.12], ["M9", 283.624, 79.12], ["M9", 286.824, 79.12],
    ["M9", 274.024, 129.12], ["M9", 277.224, 129.12], ["M9", 280.424, 129.12],
    ["M9", 283.624, 129.12], ["M9", 286.824, 129.12], ["M9", 274.024, 179.12],
    ["M9", 277.224, 179.12], ["M9", 280.424, 179.12], ["M9", 283.624, 179.12],
    ["M9", 286.824, 179.12], ["M9", 274.024, 229.12], ["M9", 277.224, 229.12],
    ["M9", 280.424, 229.12], ["M9", 283.624, 229.12], ["M9", 286.824, 229.12],
    ["M9", 274.024, 279.12], ["M9", 277.224, 279.12], ["M9", 280.424, 279.12],
    ["M9", 283.624, 279.12], ["M9", 286.824, 279.12], ["M9", 274.024, 329.12],
    ["M9", 277.224, 329.12], ["M9", 280.424, 329.12], ["M9", 283.624, 329.12],
    ["M9", 286.824, 329.12], ["M9", 274.024, 379.12], ["M9", 277.224, 379.12],
    ["M9", 280.424, 379.12], ["M9", 283.624, 379.12], ["M9", 286.824, 379.12],
    ["M9", 374.024, 29.12], ["M9", 377.224, 29.12], ["M9", 380.424, 29.12],
    ["M9", 383.624, 29.12], ["M9", 386.824, 29.12], ["M9", 374.024, 79.12],
    ["M9", 377.224, 79.12], ["M9", 380.424, 79.12], ["M9", 383.624, 79.12],
    ["M9", 386.824, 79.12], ["M9", 374.024, 129.12], ["M9", 377.224, 129.12],
    ["M9", 380.424, 129.12], ["M9", 383.624, 129.12], ["M9", 386.824, 129.12],
    ["M9", 374.024, 179.12], ["M9", 377.224, 179.12], ["M9", 380.424, 179.12],
    ["M9", 383.624, 179.12], ["M9", 386.824, 179.12], ["M9", 374.024, 229.12],
    ["M9", 377.224, 229.12], ["M9", 380.424, 229.12], ["M9", 383.624, 229.12],
    ["M9", 386.824, 229.12], ["M9", 374.024, 279.12], ["M9", 377.224, 279.12],
    ["M9", 380.424, 279.12], ["M9", 383.624, 279.12], ["M9", 386.824, 279.12],
    ["M9", 374.024, 329.12], ["M9", 377.224, 329.12], ["M9", 380.424, 329.12],
    ["M9", 383.624, 329.12], ["M9", 386.824, 329.12], ["M9", 374.024, 379.12],
    ["M9", 377.224, 379.12], ["M9", 380.424, 379.12], ["M9", 383.624, 379.12],
    ["M9", 386.824, 379.12], ["M9", 474.024, 29.12], ["M9", 477.224, 29.12],
    ["M9", 480.424, 29.12], ["M9", 483.624, 29.12], ["M9", 486.824, 29.12],
    ["M9", 474.024, 79.12], ["M9", 477.224, 79.12], ["M9", 480.424, 79.12],
    ["M9", 483.624, 79.12], ["M9", 486.824, 79.12], ["M9", 474.024, 129.12],
    ["M9", 477.224, 129.12], ["M9", 480.424, 129.12], ["M9", 483.624, 129.12],
    ["M9", 486.824, 129.12], ["M9", 474.024, 179.12], ["M9", 477.224, 179.12],
    ["M9", 480.424, 179.12], ["M9", 483.624, 179.12], ["M9", 486.824, 179.12],
    ["M9", 474.024, 229.12], ["M9", 477.224, 229.12], ["M9", 480.424, 229.12],
    ["M9", 483.624, 229.12], ["M9", 486.824, 229.12], ["M9", 474.024, 279.12],
    ["M9", 477.224, 279.12], ["M9", 480.424, 279.12], ["M9", 483.624, 279.12],
    ["M9", 486.824, 279.12], ["M9", 474.024, 329.12], ["M9", 477.224, 329.12],
    ["M9", 480.424, 329.12], ["M9", 483.624, 329.12], ["M9", 486.824, 329.12],
    ["M9", 474.024, 379.12], ["M9", 477.224, 379.12], ["M9", 480.424, 379.12],
    ["M9", 483.624, 379.12], ["M9", 486.824, 379.12], ["M9", 574.024, 29.12],
    ["M9", 577.224, 29.12], ["M9", 580.424, 29.12], ["M9", 583.624, 29.12],
    ["M9", 586.824, 29.12], ["M9", 574.024, 79.12], ["M9", 577.224, 79.12],
    ["M9", 580.424, 79.12], ["M9", 583.624, 79.12], ["M9", 586.824, 79.12],
    ["M9", 574.024, 129.12], ["M9", 577.224, 129.12], ["M9", 580.424, 129.12],
    ["M9", 583.624, 129.12], ["M9", 586.824, 129.12], ["M9", 574.024, 179.12],
    ["M9", 577.224, 179.12], ["M9", 580.424, 179.12], ["M9", 583.624, 179.12],
    ["M9", 586.824, 179.12], ["M9", 574.024, 229.12], ["M9", 577.224, 229.12],
    ["M9", 580.424, 229.12], ["M9", 583.624, 229.12], ["M9", 586.824, 229.12],
    ["M9", 574.024, 279.12], ["M9", 577.224, 279.12], ["M9", 580.424, 279.12],
    ["M9", 583.624, 279.12], ["M9", 586.824, 279.12], ["M9", 574.024, 329.12],
    ["M9", 577.224, 329.12], ["M9", 580.424, 329.12], ["M9", 583.624, 329.12],
    ["M9", 586.824, 329.12], ["M9", 574.024, 379.12], ["M9", 577.224, 379.12],
    ["M9", 580.424, 379.12], ["M9", 583.624, 379.12], ["M9", 586.824, 379.12]
]
