#!/bin/bash
# Top bench on the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: tools/gate_bench.sh --test NAME --top-netlist F --tile-netlist F [--work DIR] [--cpus LIST]
                           [--timeout S] [--min-memory GB] [--seed N] [--selftest]
EOF
  exit 2
}

test_name=""
top_netlist=""
tile_netlist=""
work=build/gate_bench
cpus=12-14
timeout_s=10800
min_memory=4
seed=1
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --test) test_name=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --tile-netlist) tile_netlist=$2; shift ;;
    --work) work=$2; shift ;;
    --cpus) cpus=$2; shift ;;
    --timeout) timeout_s=$2; shift ;;
    --min-memory) min_memory=$2; shift ;;
    --seed) seed=$2; shift ;;
    --selftest) selftest=1 ;;
    *) usage ;;
  esac
  shift
done
[ -n "$test_name" ] || usage

threads=$(taskset -c "$cpus" nproc)
[ "$threads" -gt 3 ] && threads=3
name=$test_name$([ "$selftest" = 1 ] && echo -selftest)
label="gate bench $test_name$([ "$selftest" = 1 ] && echo " self-test")"
work=$work/$name
rm -rf "$work"
mkdir -p "$work"

finish() {
  if [ "$1" = pass ]; then
    echo "$label: PASS"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "$label: FAIL, $2"
  echo "0 passed, 1 failed"
  exit 1
}

# check the inputs
for netlist in "$top_netlist" "$tile_netlist"; do
  [ -n "$netlist" ] || finish fail "both netlists must be given"
  [ -s "$netlist" ] || finish fail "netlist $netlist is missing"
  echo "$label: netlist $netlist"
done
[ -s "tests/cases/$test_name.hex" ] || finish fail "no program tests/cases/$test_name.hex"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# write the cell models
python3 tb/scan/cell_models.py --own tb/models/*.sv -o "$work/cells.v" || finish fail "cell models not written"

# list the sources, without the RTL and the bound checks of tb/checks
# The self-test takes the class SRAM model with a stuck bit in place of the project's.
macros=(tb/macros/*.sv)
extra=()
if [ "$selftest" = 1 ]; then
  macros=(tb/gate/fakeram_256x128.sv $(ls tb/macros/*.sv | grep -v '/fakeram_256x128\.sv$'))
  stuck_tile=2
  stuck_sram=1
  extra=("+stuck_sram=u_tile$stuck_tile.gen_class[$stuck_sram].u_sram" +stuck_word=90 +stuck_bit=37)
fi
{
  echo "$work/cells.v"
  printf '%s\n' "${macros[@]}"
  ls tb/models/*.sv
  echo "$top_netlist"
  echo "$tile_netlist"
  echo tb/rex_tb.sv
} > "$work/files.f"

# wait for enough free memory, as other runs share the machine
waited=0
while true; do
  available=$(awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
  [ "$available" -ge "$min_memory" ] && break
  [ "$waited" -ge 120 ] && finish fail "only $available GB free after $waited minutes"
  echo "$label: $available GB free, waiting for $min_memory GB"
  sleep 60
  waited=$((waited + 1))
done
echo "$label: $available GB free, simulating on cores $cpus with $threads threads"

# simulate in four states without delays
log=$work/sim.log
start=$(date +%s.%N)
/usr/bin/time -v -o "$work/time.txt" timeout "$timeout_s" taskset -c "$cpus" poppy sim -f "$work/files.f" \
  --top rex_tb -nospecify --seed "$seed" --threads "$threads" --build-threads "$threads" --cache "$work/cache" \
  --status "$work/status.txt" --status-ended "+test=$test_name" "+period_ns=$period" "${extra[@]}" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
peak=$(awk -F': ' '/Maximum resident set size/ { printf "%.1f", $2 / 1048576 }' "$work/time.txt")
printf '%s: simulation ended with status %d after %.1f s, peak memory %s GB\n' "$label" "$status" "$seconds" "$peak"

# report the simulated time, in ticks of the bench's 1 ps precision
ticks=$(awk '$1 == "finish" { print $2 }' "$work/status.txt" 2>/dev/null)
[ -n "$ticks" ] && printf '%s: %.2f us simulated\n' "$label" "$(echo "$ticks / 1000000" | bc -l)"
[ "$status" = 124 ] && echo "$label: simulation timed out after $timeout_s s"
grep -E '^(ERROR|BENCH|summary|stuck)|%Error|Error:' "$log" | head -20 | sed 's/^/    /'

# judge the log as the RTL bench does, and the exit status too
verdict() {
  grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log" && return 1
  [ "$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ]
}

if [ "$selftest" = 0 ]; then
  [ "$status" = 0 ] || finish fail "the simulator ended with status $status, see $log"
  verdict || finish fail "see $log"
  finish pass
fi

# require the stuck bit to fail the run, through the flag of that SRAM in that tile alone
[ "$(grep -c '^stuck at 1: ' "$log")" = 1 ] || finish fail "the stuck bit was not placed in exactly one SRAM"
verdict && finish fail "the bench passed a stuck bit"
grep -q '^BENCH FAIL' "$log" || finish fail "the bench gave no verdict, see $log"
header=$(printf '%04x' $(( (stuck_tile << 13) | 0x05 )))
flags=$(printf '%04x' $(( 0x100 | (1 << stuck_sram) )))
grep -q "ring command $header [0-9a-f]*: data $flags, expected 0100" "$log" \
  || finish fail "the bench did not read flag $stuck_sram in tile $stuck_tile's BIST_RESULT"
others=$(grep 'ring command [0-9a-f]*05 [0-9a-f]*: data' "$log" | grep -vc "ring command $header ")
[ "$others" = 0 ] || finish fail "$others BIST results of other tiles failed"
echo "$label: tile $stuck_tile reports class SRAM $stuck_sram failed, and the bench fails"
finish pass
