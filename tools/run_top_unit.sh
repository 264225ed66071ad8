#!/bin/bash
# Top datapath unit test, in Verilator and in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/top_unit}
seed=${SEED:-1}
mkdir -p "$build_dir"

sources=(
    rtl/rex_pkg.sv
    rtl/rex_clock_gate.sv
    tb/models/ICGx1_ASAP7_75t_L.sv
    rtl/rex_reset_sync.sv
    rtl/rex_input_stage.sv
    rtl/rex_feed_fifo.sv
    rtl/rex_serializer.sv
    rtl/rex_hub.sv
    rtl/rex_output_stage.sv
    tb/unit/rex_hub_tb.sv
)

# Judge a log by its closing line
summary_ok() {
    local log=$1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ -z "$line" ]; then
        echo "run_top_unit: no summary line in $log"
        return 1
    fi
    echo "run_top_unit: $line"
    case "$line" in
        *" 0 failed") return 0 ;;
        *) return 1 ;;
    esac
}

status=0

# Build and run in Verilator
echo "run_top_unit: verilator build"
verilator --binary --timing -j 4 --top-module rex_hub_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build_dir/verilator" -o rex_hub_tb "${sources[@]}" > "$build_dir/verilator_build.log" 2>&1 || {
    tail -n 30 "$build_dir/verilator_build.log"
    echo "run_top_unit: verilator build failed"
    exit 1
}
echo "run_top_unit: verilator run, seed $seed"
if "$build_dir/verilator/rex_hub_tb" +seed="$seed" +verilator+seed+"$seed" 2>&1 | tee "$build_dir/verilator.log"; then
    summary_ok "$build_dir/verilator.log" || status=1
else
    echo "run_top_unit: verilator run exited with an error"
    status=1
fi

# Run in Poppy
echo "run_top_unit: poppy run, seed $seed"
if poppy sim --top rex_hub_tb --seed "$seed" --threads 4 "${sources[@]}" +seed="$seed" 2>&1 | tee "$build_dir/poppy.log"; then
    summary_ok "$build_dir/poppy.log" || status=1
else
    echo "run_top_unit: poppy run exited with an error"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "run_top_unit: FAILED"
else
    echo "run_top_unit: passed in both simulators"
fi
exit "$status"
