#!/bin/bash
# Engine unit tests

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
failures=0

# check for the tools first, so that a missing one fails the run
for tool in verilator poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not on PATH"
    exit 1
  fi
done

# keep builds in the build folder
build=${REX_ENGINE_BUILD:-$root/build/engine_unit}
mkdir -p "$build"

# write the file list
cat > "$build/engine.f" <<EOF
$root/rtl/rex_pkg.sv
$root/tb/models/ICGx1_ASAP7_75t_L.sv
$root/rtl/rex_clock_gate.sv
$root/rtl/rex_engine.sv
$root/tb/unit/rex_engine_tb.sv
EOF

# record one result from a log and its exit code
judge() {
  local name=$1
  local code=$2
  local log=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$code" -eq 0 ] && [[ "$summary" == *" passed, 0 failed" ]] && [[ "$summary" != "0 passed"* ]]; then
    echo "PASS $name: $summary"
  else
    echo "FAIL $name: exit $code, ${summary:-no summary} (see $log)"
    grep -m 5 '^FAIL' "$log"
    failures=$((failures + 1))
  fi
}

# lint the engine
echo "== lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rex_engine \
  "$root/rtl/rex_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/rex_clock_gate.sv" "$root/rtl/rex_engine.sv" \
  > "$build/lint_rex_engine.log" 2>&1
if [ $? -eq 0 ]; then
  echo "PASS lint rex_engine"
else
  echo "FAIL lint rex_engine (see $build/lint_rex_engine.log)"
  failures=$((failures + 1))
fi

# build and run in Verilator
echo "== verilator rex_engine_tb"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module rex_engine_tb -Mdir "$build/obj_engine" -f "$build/engine.f" \
  > "$build/build_engine.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL verilator build of rex_engine_tb (see $build/build_engine.log)"
  failures=$((failures + 1))
else
  for seed in "${seeds[@]}"; do
    log="$build/verilator_engine_$seed.log"
    timeout 600 "$build/obj_engine/Vrex_engine_tb" "+seed=$seed" > "$log" 2>&1
    judge "verilator rex_engine_tb seed $seed" $? "$log"
  done
fi

# run in Poppy
echo "== poppy rex_engine_tb"
for seed in "${seeds[@]}"; do
  log="$build/poppy_engine_$seed.log"
  timeout 600 poppy sim -f "$build/engine.f" --top rex_engine_tb --seed "$seed" --timescale 1ns/1ps \
    --threads 4 "+seed=$seed" > "$log" 2>&1
  judge "poppy rex_engine_tb seed $seed" $? "$log"
done

if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all engine unit checks passed"
