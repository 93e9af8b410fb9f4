#!/bin/bash
# March C- runs from the test ports, on the RTL or on a gate-level netlist, with Verilator

set -u -o pipefail
check="bist"
design=${DESIGN:-netlist}
netlist=${NETLIST:-build/pnr/final.v}
work=${WORK:-build/sim_checks/bist_$design}
seed=${SEED:-1}
threads=${THREADS:-3}
source "$(dirname "$0")/gate_sim.sh"
testbench=$sim_dir/bist_tb.sv

# Faults for the two fault runs, in the short names that the macro models search their
# instance paths for. Each run plants a stuck-at-0 bit in row 5 of eleven macros, and the
# second run takes the other eleven, so every macro must be flagged once and clear once.
faults_even=${FAULTS_EVEN:-"bank[0].g_lane[0]:0,bank[0].g_lane[2]:127,bank[1].g_lane[1]:64,bank[1].g_lane[3]:77,bank[2].g_lane[0]:1,bank[2].g_lane[2]:126,bank[3].g_lane[1]:33,bank[3].g_lane[3]:90,meta.g_bank[0]:0,meta.g_bank[2]:63,g_half[0]:47"}
faults_odd=${FAULTS_ODD:-"bank[0].g_lane[1]:5,bank[0].g_lane[3]:100,bank[1].g_lane[0]:127,bank[1].g_lane[2]:2,bank[2].g_lane[1]:77,bank[2].g_lane[3]:64,bank[3].g_lane[0]:31,bank[3].g_lane[2]:96,meta.g_bank[1]:44,meta.g_bank[3]:7,g_half[1]:0"}

for tool in verilator make c++ timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
require_file "$testbench"
for file in "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v" "$root/tb/macros/ICGx1_ASAP7_75t_R.v"; do
  require_file "$file"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work"/run_*.log

# Sources
case $design in
  rtl)
    require_file "$root/design.json"
    sources=$(sed -n '/"files"/,/\]/p' "$root/design.json" | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
    [[ -n $sources ]] || fail "no RTL files in design.json"
    sources=$(for file in $sources; do echo "$root/$file"; done)
    defines=""
    ;;
  netlist)
    prepare_netlist
    sources="$work/netlist.v $work/cells.v $sim_dir/clock_gates.v"
    defines="-DNETLIST"
    ;;
  *)
    fail "DESIGN must be rtl or netlist, not $design"
    ;;
esac

# Build
# Lint and style warnings are left to the sign-off's lint; any other warning fails the check.
run_limited 1200 "$work/build.log" verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT $defines \
  --x-assign unique --x-initial unique \
  --top-module bist_tb -Mdir "$work/obj" -o bist_tb "$testbench" $sources \
  "$root/tb/macros/ICGx1_ASAP7_75t_R.v" "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v" \
  || { tail -20 "$work/build.log"; fail "build failed (log $work/build.log)"; }
if grep -q '^%Warning' "$work/build.log"; then
  grep '^%Warning' "$work/build.log" | head -20
  fail "build gave warnings (log $work/build.log)"
fi
[[ -x $work/obj/bist_tb ]] || fail "no simulator in $work/obj"
echo "built the $design model of $([[ $design == rtl ]] && echo "the sources in design.json" || echo "$netlist") in $elapsed s"

# Runs
# Flops and memories start from random values, so nothing rests on a start at zero.
failed=""
for run in pass abort fault_even fault_odd; do
  arguments="+run=$run"
  case $run in
    fault_even) arguments="+run=fault +mbist_fault=$faults_even" ;;
    fault_odd) arguments="+run=fault +mbist_fault=$faults_odd" ;;
  esac
  log=$work/run_$run.log
  run_limited 300 "$log" "$work/obj/bist_tb" $arguments +verilator+seed+$seed +verilator+rand+reset+2
  status=$?
  echo "== $run: $arguments"
  grep -v '^- ' "$log" | grep -v ' stuck at 0$'
  if [[ $status -ne 0 ]] || grep -q '^FAIL' "$log" || ! grep -q "^PASS bist" "$log"; then
    failed="$failed $run"
  fi
done
[[ -z $failed ]] || fail "runs failed:$failed"
echo "PASS bist on the $design: pass, abort, fault_even and fault_odd"
