# Bayburt-REX tile sign-off, release 1.1
# Written by scripts/eco_configs.py from signoff/rex_tile.toml and eco/rex_tile_eco.tail.toml; do not edit.
include = "signoff/rex_tile.limits.toml"
design = "$build/eco/src/designs/rex_tile.json"

# the flows' output folder, -D build=FOLDER for a build kept elsewhere
[vars]
build = "build"

[files]
synth = "$build/eco/rex_tile/synth/rex_tile.v"
def = "$build/eco/rex_tile/finish/rex_tile.def"
gds = "$build/eco/rex_tile/finish/rex_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["$build/eco/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/eco/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["$build/eco/src/constraints/rex_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/src/constraints/rex_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["$build/eco/src/constraints/rex_tile_bist.sdc"]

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

# record bits that the format holds at zero in the tile
[[allow]]
what = "constant_output"
names = ["rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "bits 59:57 are zero in records and trailers, and the hub writes the tile number into bits 63:61 (interface page, Record format and Trailer format)"

# clock crossings, all in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_q", "u_bist.fail_q", "u_bist.running_q", "u_config.loaded_image_q", "u_config.loaded_valid_q"]
to = ["u_ring.u_status_sync.stage1_q"]
reason = "core status read over the ring, each bit through its own two-flop rex_sync; the BIST fail flags settle a cycle before done rises and hold while it is high, so the ring reads them only behind the synchronized done; BIST running is a register of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q", "u_ring.core_ack_q"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop rex_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mem_data_q", "u_ring.sel_q", "u_ring.kind_q", "u_ring.mem_addr_q"]
to = ["u_ring.core_word_q", "u_ring.core_sel_q", "u_ring.core_kind_q", "u_ring.core_addr_q"]
reason = "command fields held by the ring side from the request until the acknowledge returns, and loaded on clk only by the capture that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_word_q"]
to = ["u_ring.mem_data_q"]
reason = "read word held by the core side from the acknowledge until the request falls, and loaded on ring_clk only when the synchronized acknowledge finishes the command"

# The core ready flag is the core reset released, one clk cycle on, and so counts as a reset.
[[crossing]]
scheme = "reset"
from = ["u_feed.core_ready_q"]
to = ["u_ring.u_status_sync.stage1_q"]
modes = ["func"]
reason = "core reset status read over the ring, through a two-flop rex_sync on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_feed.core_ready_q"]
to = ["u_ring.u_status_sync.stage1_q"]
modes = ["bist"]
reason = "BIST uses the functional reset path and the same rex_sync, with no reset bypass"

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
