#!/bin/bash
# Tile smoke test in Verilator and Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/tile_unit}
seed=${SEED:-1}
mkdir -p "$build_dir"

sources=(
    rtl/rex_pkg.sv
    rtl/rex_sync.sv
    rtl/rex_clock_gate.sv
    tb/models/ICGx1_ASAP7_75t_L.sv
    tb/macros/fakeram_256x128.sv
    tb/macros/fakeram_256x64.sv
    tb/macros/fakeregfile_128x64.sv
    rtl/rex_sram_256x128.sv
    rtl/rex_sram_256x64.sv
    rtl/rex_sram_128x64.sv
    rtl/rex_engine.sv
    rtl/rex_feed_input.sv
    rtl/rex_config_loader.sv
    rtl/rex_record_path.sv
    rtl/rex_ring_node.sv
    rtl/rex_bist.sv
    rtl/rex_tile.sv
    tb/unit/rex_tile_tb.sv
)

# refuse to start with a source missing
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "run_tile_unit: missing $file"
        exit 1
    fi
done

# pass a log only on its closing line with no failure
summary_ok() {
    local log=$1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ -z "$line" ]; then
        echo "run_tile_unit: no closing line in $log"
        return 1
    fi
    echo "run_tile_unit: $line"
    [[ "$line" == *" 0 failed" ]]
}

status=0

# build and run in Verilator
echo "run_tile_unit: verilator build"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/100fs --top-module rex_tile_tb \
    --Mdir "$build_dir/verilator" -o rex_tile_tb "${sources[@]}" > "$build_dir/verilator_build.log" 2>&1; then
    tail -n 30 "$build_dir/verilator_build.log"
    echo "run_tile_unit: verilator build failed"
    exit 1
fi

echo "run_tile_unit: verilator run, seed $seed"
if "$build_dir/verilator/rex_tile_tb" +verilator+seed+"$seed" 2>&1 | tee "$build_dir/verilator.log"; then
    summary_ok "$build_dir/verilator.log" || status=1
else
    echo "run_tile_unit: verilator run ended with an error"
    status=1
fi

# run in Poppy
echo "run_tile_unit: poppy run, seed $seed"
if poppy sim --top rex_tile_tb --seed "$seed" --threads 4 --timescale 1ns/100fs "${sources[@]}" 2>&1 \
    | tee "$build_dir/poppy.log"; then
    summary_ok "$build_dir/poppy.log" || status=1
else
    echo "run_tile_unit: poppy run ended with an error"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "run_tile_unit: FAILED"
else
    echo "run_tile_unit: passed in both simulators"
fi
exit "$status"
