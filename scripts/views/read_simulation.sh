#!/bin/bash
# Simulation netlist compiled by Icarus from its file list, with tickseed as the top

set -u -o pipefail
file_list=${FILE_LIST:-build/views/tickseed_sim.f}
work=${WORK:-build/views/checks/simulation}

fail() {
  echo "FAIL $file_list: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[[ -s $file_list ]] || fail "cannot read the file list"
mkdir -p "$work"
rm -f "$work/simulation.vvp" "$work/compile.log"

# Every file that the list names must be there.
while read -r line; do
  [[ -z $line || $line == //* ]] && continue
  [[ -s $line ]] || fail "names $line, which cannot be read"
done < "$file_list"

# Any warning of the elaboration (a port left open, a width mismatch, a missing module) fails.
timeout 900 iverilog -g2012 -s tickseed -o "$work/simulation.vvp" -f "$file_list" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compilation failed (log $work/compile.log)"; }
if grep -qi 'warning' "$work/compile.log"; then
  grep -i 'warning' "$work/compile.log" | head -20
  fail "compilation gave warnings (log $work/compile.log)"
fi
[[ -s $work/simulation.vvp ]] || fail "no compiled design"
echo "PASS simulation netlist $file_list: $(grep -vc '^//' "$file_list") files elaborate with tickseed as the top"
