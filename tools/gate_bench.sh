#!/bin/bash
# Top bench on the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: tools/gate_bench.sh --test NAME --top-netlist F --tile-netlist F [--work DIR] [--cpus LIST]
                           [--timeout S] [--min-memory GB] [--seed N] [--selftest]
                           [--corner slow|fast --sdf-dir DIR [--clock-lead PS] [--period NS]]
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
corner=""
sdf_dir=""
clock_lead=5
period_ns=""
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
    --corner) corner=$2; shift ;;
    --sdf-dir) sdf_dir=$2; shift ;;
    --clock-lead) clock_lead=$2; shift ;;
    --period) period_ns=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[ -n "$test_name" ] || usage

threads=$(taskset -c "$cpus" nproc)
[ "$threads" -gt 3 ] && threads=3
name=$test_name$([ "$selftest" = 1 ] && echo -selftest)
label="gate bench $test_name$([ "$selftest" = 1 ] && echo " self-test")"
if [ -n "$corner" ]; then
  name=$name-$corner
  label="$label at the $corner corner"
fi
work=$work/$name
rm -rf "$work"
mkdir -p "$work"

finish() {
  # drop the compiled netlist, 1.5 GB a run, and keep the logs
  rm -rf "$work/cache"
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

# timed runs: the corner's delays, with the clocks moved onto the port registers' mean arrival
if [ -n "$corner" ]; then
  case "$corner" in
    slow) mtm=max; arrival_column=4 ;;
    fast) mtm=min; arrival_column=3 ;;
    *) finish fail "corner $corner is neither slow nor fast" ;;
  esac
  [ -n "$sdf_dir" ] || finish fail "--sdf-dir must be given with --corner"
  tile_sdf=$sdf_dir/rex_tile_$corner.sdf
  top_sdf=$sdf_dir/rex_top_$corner.sdf
  for file in "$tile_sdf" "$top_sdf" "$top_sdf.arrivals"; do
    [ -s "$file" ] || finish fail "delay file $file is missing"
    echo "$label: delays $file"
  done
  [ -n "$period_ns" ] && period=$period_ns
  ring_period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][1]["period_ns"])')

  # Delay each clock so that it reaches the port registers' mean a little ahead of the bench's own edge,
  # where the bench drives and samples the ports. The self-test leaves the clocks unshifted.
  shift_for() {
    local arrival
    arrival=$(awk -v clock="$1" -v column="$arrival_column" '$1 == clock { print $column }' "$top_sdf.arrivals")
    [ -n "$arrival" ] || finish fail "no arrival of $1 in $top_sdf.arrivals"
    if [ "$selftest" = 1 ]; then
      echo 0
    else
      awk -v period="$2" -v arrival="$arrival" -v lead="$clock_lead" 'BEGIN { printf "%.4f", (period * 1000 - arrival - lead) / 1000 }'
    fi
  }
  clk_shift=$(shift_for clk "$period")
  ring_shift=$(shift_for ring_clk "$ring_period")
  echo "$label: clk period $period ns shifted by $clk_shift ns, ring_clk period $ring_period ns shifted by $ring_shift ns"

  # write the kit's cell models, its timed clock gates among them, without the zero-delay runs' flip-flop delay
  python3 tb/scan/cell_models.py --delay 0 -o "$work/cells.v" || finish fail "cell models not written"

  # rename the top netlist's module for the shell that shifts its clocks
  sed '0,/^module rex_top (/s//module rex_top_netlist (/' "$top_netlist" > "$work/rex_top_netlist.v"
  grep -q '^module rex_top_netlist (' "$work/rex_top_netlist.v" || finish fail "no module rex_top in $top_netlist"

  # join the top's wires into the tiles with the tiles' own
  python3 tb/gate/sdf_edit.py "$top_sdf" --block "$tile_sdf" --block-cell rex_tile \
    --top-out "$work/rex_top.sdf" --block-out "$work/rex_tile.sdf" || finish fail "delay files not joined"
  scope=rex_tb.dut.u_netlist
  sdf_args=(-sdf "$mtm:$scope=$work/rex_top.sdf")
  for tile in 0 1 2 3 4 5; do
    sdf_args+=(-sdf "$mtm:$scope.u_tile$tile=$work/rex_tile.sdf")
  done

  {
    echo "$work/cells.v"
    ls tb/gate/timed/*.sv
    echo "$work/rex_top_netlist.v"
    echo "$tile_netlist"
    echo tb/gate/rex_top_shifted.sv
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

  # simulate with the kit's specify blocks and negative checks, every module at 1 ps
  # The kit's cells are written at 10 ps, which would round the annotated delays.
  log=$work/sim.log
  checks=$work/timing_checks.tsv
  start=$(date +%s.%N)
  /usr/bin/time -v -o "$work/time.txt" timeout "$timeout_s" taskset -c "$cpus" poppy sim -f "$work/files.f" \
    --top rex_tb +neg_tchk --timescale-override 1ns/1ps "${sdf_args[@]}" -sdf_macro none -sdf_port_wires \
    -tchk_report "$checks" --seed "$seed" --threads "$threads" --build-threads "$threads" --cache "$work/cache" \
    --status "$work/status.txt" --status-ended "+test=$test_name" "+period_ns=$period" \
    "+clk_shift_ns=$clk_shift" "+ring_clk_shift_ns=$ring_shift" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  peak=$(awk -F': ' '/Maximum resident set size/ { printf "%.1f", $2 / 1048576 }' "$work/time.txt")
  printf '%s: simulation ended with status %d after %.1f s, peak memory %s GB\n' "$label" "$status" "$seconds" "$peak"
  ticks=$(awk '$1 == "finish" { print $2 }' "$work/status.txt" 2>/dev/null)
  [ -n "$ticks" ] && printf '%s: %.2f us simulated\n' "$label" "$(echo "$ticks / 1000000" | bc -l)"
  [ "$status" = 124 ] && echo "$label: simulation timed out after $timeout_s s"

  # report the annotation of each file and scope
  faults=()
  grep '^\[sdf\]' "$log" | sed -E 's/^\[sdf\] [^ ]*\/([^/ ]*) \([A-Za-z]+, scope ([^)]*)\): /    \1 at \2: /; s/; (empty|negative|skipped|NTC|bus order)[^;]*//g' | cut -c1-400
  annotated=$(grep -c '^\[sdf\]' "$log")
  [ "$annotated" = 7 ] || faults+=("$annotated of 7 delay files annotated")
  grep '^\[sdf\]' "$log" | grep -qvE 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
    && faults+=("cells of the delay files not found in the netlist")
  grep '^\[sdf\]' "$log" | grep -qE 'parse errors [1-9]|[1-9][0-9]* unresolved' && faults+=("delay entries not resolved")
  grep -q 'entries were not applied' "$log" && faults+=("delay entries not applied")
  annotation_faults=${#faults[@]}

  # Count the timing-check violations once both resets hold the design, apart from the first stage of
  # each two-flop synchronizer, whose input is asynchronous to its clock by design.
  settle_ps=20000
  if [ -s "$checks" ]; then
    awk -F'\t' -v settle="$settle_ps" 'NR > 1 && $1 >= settle && $2 !~ /stage1_q/' "$checks" > "$work/violations.tsv"
    violations=$(wc -l < "$work/violations.tsv")
    echo "$label: $(($(wc -l < "$checks") - 1)) timing-check violations, $violations after $((settle_ps / 1000)) ns outside the synchronizers' first stages"
    awk -F'\t' '{ sub(/_ASAP7_75t_.*/, "", $3); print "    " $4 " " $3 }' "$work/violations.tsv" | sort | uniq -c | sort -rn | head -10
    head -5 "$work/violations.tsv" | sed 's/^/    /'
    [ "$violations" = 0 ] || faults+=("$violations timing-check violations")
  else
    faults+=("no timing-check report")
  fi

  # look for unknown values where the bench expected data
  unknown=$(grep -c '^ERROR.*data [0-9a-f]*[xXzZ]' "$log")
  [ "$unknown" = 0 ] || faults+=("$unknown ring reads returned X")
  grep -E '^(ERROR|BENCH|summary|clock shift)|%Error|Error:' "$log" | head -20 | sed 's/^/    /'

  # judge the run, and in the self-test require it to fail
  [ "$status" = 0 ] || faults+=("the simulator ended with status $status")
  grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log" && faults+=("the bench failed")
  [ "$(grep -v '^- \|^FIGURE \|^\[tchk\]\|^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ] || faults+=("no BENCH PASS at the end")
  if [ "$selftest" = 1 ]; then
    [ "$annotation_faults" = 0 ] || finish fail "$(IFS=,; echo "${faults[*]}" | sed 's/,/, /g'), see $log"
    [ "${#faults[@]}" -gt 0 ] || finish fail "the run passed with its clocks unshifted"
    echo "$label: the unshifted clocks fail the run: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g')"
    finish pass
  fi
  [ "${#faults[@]}" = 0 ] || finish fail "$(IFS=,; echo "${faults[*]}" | sed 's/,/, /g'), see $log"
  finish pass
fi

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
