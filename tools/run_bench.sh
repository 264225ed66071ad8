#!/bin/bash
# Bench build and runs
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tools/run_bench.sh [--poppy] [--seed N] [--only NAME] [--jobs N] [--no-build]" >&2
  exit 2
}

simulator=verilator
seed=1
only=""
jobs=1
build=1
while [ $# -gt 0 ]; do
  case "$1" in
    --poppy) simulator=poppy ;;
    --seed) seed=$2; shift ;;
    --only) only=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --no-build) build=0 ;;
    *) usage ;;
  esac
  shift
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || usage

scratch=${REX_BENCH_DIR:-build/bench}
mkdir -p "$scratch/logs"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# list the sources: package first, the other RTL, macro and cell models, then the bench
# (REX_BENCH_FILES names another list, such as a stub's)
files=$scratch/files.f
if [ -n "${REX_BENCH_FILES:-}" ]; then
  cp "$REX_BENCH_FILES" "$files"
else
  {
    echo rtl/rex_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/rex_pkg.sv$'
    ls tb/macros/*.sv
    echo tb/models/ICGx1_ASAP7_75t_L.sv
    ls tb/checks/*.sv
    echo tb/rex_tb.sv
  } > "$files"
fi

# build once with the flags that sign-off uses
if [ "$simulator" = verilator ] && [ "$build" = 1 ]; then
  echo "building the bench in $scratch/obj"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --output-split-cfuncs 1000 --top-module rex_tb -j 4 --Mdir "$scratch/obj" -o bench \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$files" > "$scratch/logs/build.log" 2>&1; then
    grep -m 5 '%Error' "$scratch/logs/build.log"
    echo "build failed, see $scratch/logs/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# judge a log as sign-off does: the last line before the simulator's report is BENCH PASS
# A bound checker's $error ends a Poppy run with status 1 and "ERROR:", while the bench goes on to BENCH PASS.
judge() {
  local log=$1 status=$2
  if [ "$status" != 0 ] || grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed\|^ERROR:' "$log"; then
    return 1
  fi
  local last
  last=$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ]
}

run_one() {
  local entry=$1
  local name
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  local log=$scratch/logs/run.$name.log
  local start end status
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$scratch/obj/bench" +verilator+seed+$seed $entry +period_ns=$period > "$log" 2>&1
    status=$?
  else
    # shellcheck disable=SC2086
    poppy sim -f "$files" --top rex_tb --seed "$seed" --threads 4 --build-threads 4 --cache "$scratch/poppy" \
      $entry +period_ns=$period > "$log" 2>&1
    status=$?
  fi
  end=$(date +%s.%N)
  local seconds
  seconds=$(echo "$end - $start" | bc)
  if judge "$log" "$status"; then
    printf 'PASS %-28s %6.2f s\n' "$name" "$seconds"
  else
    printf 'FAIL %-28s %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/     /'
  fi
}

entries=()
while IFS= read -r line; do
  [ -z "$line" ] && continue
  case "$line" in \#*) continue ;; esac
  if [ -n "$only" ] && ! echo "$line" | grep -q -- "test=$only\b"; then
    continue
  fi
  entries+=("$line")
done < tb/bench_runs.txt

results=$scratch/logs/results.txt
: > "$results"
total_start=$(date +%s.%N)
running=0
for entry in "${entries[@]}"; do
  run_one "$entry" >> "$results" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
total_end=$(date +%s.%N)

cat "$results"
# sum the simulator time of all runs, which sign-off holds to the bench budget
awk '{ total += $3 } END { printf "run time %.1f s in total\n", total }' "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(( ${#entries[@]} - passed ))
printf 'wall time %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
