#!/bin/bash
# Scan shift and four-state reset simulations
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: tools/scan_sim.sh [shift|reset] --level tile|top [--rtl] [--tile-netlist F] [--top-netlist F]
                         [--chain-list F] [--tile-chain-list F] [--work DIR] [--cpus LIST] [--timeout S] [--selftest]
EOF
  exit 2
}

check=""
level=tile
rtl=0
tile_netlist=""
top_netlist=""
chain_list=""
tile_chain_list=""
work=build/scan
cpus=12-14
timeout_s=1800
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift ;;
    --rtl) rtl=1 ;;
    --tile-netlist) tile_netlist=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --chain-list) chain_list=$2; shift ;;
    --tile-chain-list) tile_chain_list=$2; shift ;;
    --work) work=$2; shift ;;
    --cpus) cpus=$2; shift ;;
    --timeout) timeout_s=$2; shift ;;
    --selftest) selftest=1 ;;
    shift|reset) check=$1 ;;
    *) usage ;;
  esac
  shift
done
case "$check" in shift|reset) ;; *) usage ;; esac
case "$level" in tile|top) ;; *) usage ;; esac

threads=$(taskset -c "$cpus" nproc)
name=$check-$level$([ "$rtl" = 1 ] && echo -rtl)$([ "$selftest" = 1 ] && echo -selftest)
work=$work/$name
rm -rf "$work"
mkdir -p "$work"
label="$check $level$([ "$rtl" = 1 ] && echo " rtl")$([ "$selftest" = 1 ] && echo " self-test")"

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

# check the netlists and chain lists
netlists=()
if [ "$rtl" = 0 ]; then
  if [ "$level" = top ]; then
    [ -n "$top_netlist" ] || finish fail "no top netlist given"
    netlists+=("$top_netlist")
  fi
  [ -n "$tile_netlist" ] || finish fail "no tile netlist given"
  netlists+=("$tile_netlist")
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || finish fail "netlist $netlist is missing"
    echo "$label: netlist $netlist"
  done
elif [ "$check" = shift ]; then
  finish fail "scan shift needs a netlist"
fi
for list in "$chain_list" "$tile_chain_list"; do
  if [ -n "$list" ] && [ ! -s "$list" ]; then
    finish fail "chain list $list is missing"
  fi
done

# write the cell models for the netlists
if [ "$rtl" = 0 ]; then
  python3 tb/scan/cell_models.py --own tb/models/*.sv -o "$work/cells.v" || finish fail "cell models not written"
fi
cell_files=("$work/cells.v" tb/macros/*.sv tb/models/*.sv)

# list the sources for one bench
write_files() {
  local bench=$1
  shift
  {
    if [ "$rtl" = 1 ]; then
      echo rtl/rex_pkg.sv
      ls rtl/*.sv | grep -v '^rtl/rex_pkg.sv$'
      ls tb/macros/*.sv tb/models/*.sv
    else
      printf '%s\n' "${cell_files[@]}"
      printf '%s\n' "$@"
    fi
    case "$bench" in
      scan_*) printf '%s\n' tb/scan/scan_lane.sv tb/scan/scan_report.sv ;;
      reset_*) printf '%s\n' tb/scan/reset_watch.sv tb/scan/reset_driver.sv ;;
    esac
    echo "tb/scan/$bench.sv"
  } > "$work/files.f"
}

# run one bench from an all-X start, a netlist in zero delay
simulate() {
  local bench=$1
  local log=$2
  shift 2
  local options=()
  [ "$rtl" = 0 ] && options+=(-nospecify)
  local start
  start=$(date +%s.%N)
  echo "$label: simulating $bench"
  timeout "$timeout_s" taskset -c "$cpus" poppy sim -f "$work/files.f" --top "$bench" "${options[@]}" \
    --threads "$threads" --build-threads "$threads" --cache "$work/cache" "$@" > "$log" 2>&1
  local status=$?
  printf '%s: simulation ended with status %d after %.1f s\n' "$label" "$status" \
    "$(echo "$(date +%s.%N) - $start" | bc)"
  [ "$status" = 124 ] && echo "$label: simulation timed out after $timeout_s s"
  grep -v 'warning' "$log" | grep -E 'FAIL|PASS|wrong|expected|unknown|not low|did not|known|rose|released|Error|error' \
    | grep -v 'bits checked, 0 wrong' | head -40 | sed 's/^/    /'
  return "$status"
}

# trace the chains of one set of netlists
trace() {
  local output=$1
  shift
  local list=()
  [ -n "$chain_list" ] && list+=(--chain-list "$chain_list")
  [ -n "$tile_chain_list" ] && list+=(--block-chain-list "rex_tile=$tile_chain_list")
  taskset -c "$cpus" python3 tb/scan/scan_chains.py --top "rex_$level" --netlist "$@" \
    --cells "${cell_files[@]}" "${list[@]}" --lengths "$output/lengths.txt" --report "$output/chains.txt" \
    > "$output/trace.log" 2>&1
  local status=$?
  sed 's/^/    /' "$output/trace.log"
  return "$status"
}

# judge a bench by its exit status and its own verdict
passed() {
  local log=$1
  local word=$2
  [ "$3" = 0 ] && grep -q "^$word PASS" "$log" && ! grep -q "^$word FAIL" "$log"
}

# trace and shift every chain
if [ "$check" = shift ]; then
  echo "$label: tracing the chains"
  trace "$work" "${netlists[@]}"
  trace_status=$?

  if [ "$selftest" = 0 ]; then
    write_files "scan_shift_${level}_tb" "${netlists[@]}"
    simulate "scan_shift_${level}_tb" "$work/sim.log" "+chains=$work/lengths.txt"
    sim_status=$?
    passed "$work/sim.log" SCAN "$sim_status" || finish fail "the simulation failed, see $work/sim.log"
    [ "$trace_status" = 0 ] || finish fail "the netlist walk disagrees, see $work/trace.log"
    finish pass
  fi

  # cut the SI of one flip-flop in the middle of chain 3, at the level itself
  [ "$trace_status" = 0 ] || finish fail "the self-test needs a netlist whose chains trace"
  broken=$work/broken
  mkdir -p "$broken"
  copy=$broken/$(basename "${netlists[0]}")
  python3 tb/scan/break_netlist.py "${netlists[0]}" "$copy" --chain-report "$work/chains.txt" --chain 3 \
    --skip u_tile || finish fail "no broken copy"
  broken_netlists=("$copy" "${netlists[@]:1}")

  echo "$label: tracing the broken copy"
  if trace "$broken" "${broken_netlists[@]}"; then
    finish fail "the netlist walk passed a cut chain"
  fi
  grep -q 'chain  3 .*FAIL' "$broken/trace.log" || finish fail "the netlist walk did not blame chain 3"

  write_files "scan_shift_${level}_tb" "${broken_netlists[@]}"
  simulate "scan_shift_${level}_tb" "$broken/sim.log" "+chains=$work/lengths.txt"
  sim_status=$?
  if passed "$broken/sim.log" SCAN "$sim_status"; then
    finish fail "the simulation passed a cut chain"
  fi
  grep -q '^scan_lane 3: .* checked, [1-9][0-9]* wrong' "$broken/sim.log" \
    || finish fail "the simulation did not blame chain 3"
  others=$(grep -c '^scan_lane \([0-9]\|1[0-5]\): .* checked, 0 wrong' "$broken/sim.log")
  [ "$others" = 15 ] || finish fail "$others other chains shift, expected 15"
  echo "$label: the cut chain fails the walk and the simulation, the other 15 chains shift"
  finish pass
fi

# run the four-state reset, on a broken input in the self-test
bench=reset_x_${level}_tb
extra=()
if [ "$selftest" = 1 ]; then
  if [ "$rtl" = 1 ]; then
    echo "$label: resets held for one cycle, shorter than the synchronizers"
    extra=(+core_cycles=1 +ring_cycles=1)
  else
    # cut the ring reset and hold a core valid high, so that both checks of the bench must fire
    valid=$([ "$level" = top ] && echo m_axis_tvalid || echo rec_valid)
    copy=$work/$(basename "${netlists[0]}")
    python3 tb/scan/break_netlist.py "${netlists[0]}" "$copy" --tie "ring_rst_n=1'b1" --stuck "$valid=1'b1" \
      || finish fail "no broken copy"
    netlists[0]=$copy
  fi
fi
write_files "$bench" "${netlists[@]}"
simulate "$bench" "$work/sim.log" "${extra[@]}"
sim_status=$?
if [ "$selftest" = 1 ]; then
  if passed "$work/sim.log" RESET "$sim_status"; then
    finish fail "the broken reset passed"
  fi
  grep -q '^RESET FAIL' "$work/sim.log" || finish fail "the bench gave no verdict, see $work/sim.log"
  if [ "$rtl" = 0 ]; then
    grep -q "reset_x: ring_out_valid is unknown" "$work/sim.log" || finish fail "the cut ring reset went unseen"
    grep -q "reset_x: $valid is not low in reset" "$work/sim.log" || finish fail "$valid high in reset went unseen"
  fi
  echo "$label: the broken reset fails as it should"
  finish pass
fi
passed "$work/sim.log" RESET "$sim_status" || finish fail "see $work/sim.log"
finish pass
