#!/bin/bash
# Ring and BIST unit tests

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
build=${REX_RING_BUILD:-$root/build/ring_unit}
mkdir -p "$build"

# write the file lists
cat > "$build/ring.f" <<EOF
$root/rtl/rex_pkg.sv
$root/rtl/rex_sync.sv
$root/rtl/rex_ring_node.sv
$root/rtl/rex_ring_master.sv
$root/tb/unit/rex_ring_tb.sv
EOF

cat > "$build/bist.f" <<EOF
$root/rtl/rex_bist.sv
$root/rtl/rex_sram_256x128.sv
$root/rtl/rex_sram_256x64.sv
$root/rtl/rex_sram_128x64.sv
$root/tb/macros/fakeram_256x128.sv
$root/tb/macros/fakeram_256x64.sv
$root/tb/macros/fakeregfile_128x64.sv
$root/tb/unit/rex_bist_tb.sv
EOF

# record one result from a log and its exit code
judge() {
  local name=$1
  local code=$2
  local log=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$code" -eq 0 ] && [[ "$summary" == *" passed, 0 failed" ]]; then
    echo "PASS $name: $summary"
  else
    echo "FAIL $name: exit $code, ${summary:-no summary} (see $log)"
    grep -m 5 '^FAIL' "$log"
    failures=$((failures + 1))
  fi
}

# lint the RTL
echo "== lint"
for module in rex_ring_node rex_ring_master rex_bist; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$module" \
    "$root/rtl/rex_pkg.sv" "$root/rtl/rex_sync.sv" "$root/rtl/$module.sv" \
    > "$build/lint_$module.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "PASS lint $module"
  else
    echo "FAIL lint $module (see $build/lint_$module.log)"
    failures=$((failures + 1))
  fi
done

for size in 256x128 256x64 128x64; do
  module=rex_sram_$size
  verilator --lint-only -Wall --top-module "$module" \
    "$root/rtl/$module.sv" "$root"/tb/macros/fake*_$size.sv \
    > "$build/lint_$module.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "PASS lint $module"
  else
    echo "FAIL lint $module (see $build/lint_$module.log)"
    failures=$((failures + 1))
  fi
done

# build and run in Verilator
for bench in ring bist; do
  top=rex_${bench}_tb
  echo "== verilator $top"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps \
    --top-module "$top" -Mdir "$build/obj_$bench" -f "$build/$bench.f" \
    > "$build/build_$bench.log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL verilator build of $top (see $build/build_$bench.log)"
    failures=$((failures + 1))
    continue
  fi
  for seed in "${seeds[@]}"; do
    log="$build/verilator_${bench}_$seed.log"
    timeout 600 "$build/obj_$bench/V$top" "+seed=$seed" > "$log" 2>&1
    judge "verilator $top seed $seed" $? "$log"
  done
done

# run in Poppy
for bench in ring bist; do
  top=rex_${bench}_tb
  echo "== poppy $top"
  for seed in "${seeds[@]}"; do
    log="$build/poppy_${bench}_$seed.log"
    timeout 600 poppy sim -f "$build/$bench.f" --top "$top" --seed "$seed" --timescale 1ps/1ps "+seed=$seed" > "$log" 2>&1
    judge "poppy $top seed $seed" $? "$log"
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all ring and BIST unit checks passed"
