#!/bin/bash
# Unit simulation of the MBIST collar with Verilator

set -u -o pipefail
cd "$(dirname "$0")/../.."
collar=${COLLAR_SRC:-rtl/tks_mbist_collar.sv}
work=${WORK:-build/unit/collar}
seed=${SEED:-1}
testbench=tb/unit/tks_mbist_collar_tb.sv

fail() {
  echo "FAIL collar unit: $*"
  exit 1
}

# Verilator builds the model with make and the C++ compiler.
for tool in verilator make c++ timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$collar" "$testbench"; do
  [[ -r $file && -s $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# Build
timeout --kill-after=30 600 verilator --binary --timing -j 2 --timescale 1ns/1ps \
  --top-module tks_mbist_collar_tb -Mdir "$work/obj" -o collar_tb "$testbench" "$collar" \
  > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed (log $work/build.log)"; }
[[ -x $work/obj/collar_tb ]] || fail "no simulator in $work/obj"

# Run
# The limit is far above the run time, so that a hung simulation fails the check.
timeout --kill-after=30 120 "$work/obj/collar_tb" +verilator+seed+$seed +verilator+quiet \
  > "$work/simulation.log" 2>&1
status=$?
# Verilator notes the $finish after the bench's last line, so that note is left out.
grep -v '^- .*: Verilog \$finish$' "$work/simulation.log" > "$work/result.log"
cat "$work/result.log"
[[ $status -eq 0 ]] || fail "simulation exited with status $status (log $work/simulation.log)"
[[ $(tail -n 1 "$work/result.log") == "UNIT PASS" ]] || fail "no UNIT PASS at the end of $work/simulation.log"
echo "PASS collar unit"
