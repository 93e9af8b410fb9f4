#!/bin/bash
# Scan capture through the bypass of every macro of a gate-level netlist

set -u -o pipefail
check="scan capture"
netlist=${NETLIST:-build/pnr/final.v}
chains=${CHAINS:-build/pnr/reports/scan_chains.rpt}
work=${WORK:-build/sim_checks/scan_capture}
python=${PYTHON_EXE:-python3}
source "$(dirname "$0")/gate_sim.sh"

require_file "$chains"
require_file "$netlist"
command -v "$python" > /dev/null || fail "$python not found"
mkdir -p "$work"
rm -f "$work/lengths.hex" "$work/load.hex" "$work/observe.hex" "$work/observe_count.hex" "$work"/part_*.log

# Loads and observed bits
"$python" "$sim_dir/scan_capture_plan.py" --chains "$chains" --netlist "$netlist" --work "$work" \
  || fail "no plan from $chains and $netlist"

prepare_simulation scan_capture_tb "$sim_dir/scan_capture_tb.sv"

# Two runs of two captures each, side by side
# Each run shifts three loads instead of five, so the pair takes about 60% of one run's time.
start=$SECONDS
for part in 0 1; do
  first=$((2 * part))
  run_limited 1200 "$work/part_$part.log" vvp -n "$work/simulation.vvp" +first=$first +last=$((first + 1)) \
    +lengths="$work/lengths.hex" +load="$work/load.hex" +observe="$work/observe.hex" \
    +observe_count="$work/observe_count.hex" &
  pids[$part]=$!
done
failed=""
for part in 0 1; do
  wait ${pids[$part]} || failed="$failed $part"
done
elapsed=$((SECONDS - start))
for part in 0 1; do
  echo "== captures $((2 * part)) and $((2 * part + 1))"
  grep -v '\$finish called' "$work/part_$part.log"
done
[[ -z $failed ]] || fail "runs$failed stopped with an error"

# Every macro must be checked, and no bit of any run may be wrong.
awk '
  /^FAIL/ { bad = 1 }
  /^PASS scan capture:/ { runs++ }
  $3 == "bits" && $4 == "checked," {
    bits[$1] += $2
    if ($5 != "pass") bad = 1
  }
  END {
    for (macro in bits) { macros++; total += bits[macro] }
    if (bad || runs != 2 || macros != 22) {
      printf "FAIL scan capture: %d macros checked, %d runs passed\n", macros, runs
      exit 1
    }
    printf "PASS scan capture: 22 macros, %d bits through the bypass in 4 captures\n", total
  }' "$work"/part_0.log "$work"/part_1.log || fail "see $work/part_0.log and $work/part_1.log"
echo "simulated in $elapsed s"
