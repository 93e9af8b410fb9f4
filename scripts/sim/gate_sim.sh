# Steps shared by the gate-level checks, sourced with check, netlist and work set

sim_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$sim_dir/../.." && pwd)

fail() {
  echo "FAIL $check: $*"
  exit 1
}

require_file() {
  [[ -r $1 && -s $1 ]] || fail "cannot read $1"
}

# Limits in seconds, well above the measured times, so that a hung tool fails the check
run_limited() {
  local limit=$1 log=$2
  shift 2
  local start=$SECONDS
  timeout --kill-after=30 "$limit" "$@" > "$log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    fail "$1 timed out after $limit s (log $log)"
  fi
  return $status
}

# Cell models and the netlist as the simulators read them, in $work/cells.v and $work/netlist.v
prepare_netlist() {
  require_file "$netlist"
  for file in "$sim_dir/cell_models.tcl" "$sim_dir/sequential_cells.v" \
      "$root/tb/macros/ICGx1_ASAP7_75t_R.v" "$sim_dir/clock_gates.v" \
      "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v"; do
    require_file "$file"
  done
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
  for tool in yosys timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
  done
  mkdir -p "$work"
  rm -f "$work/cells.v" "$work/netlist.v" "$work"/*.log

  # Cell models
  # The clock gate has no function in the Liberty, so its model comes with the SRAM models of the testbench.
  run_limited 300 "$work/cell_models.log" env MODELS="$work/cells.v" TMPDIR="${TMPDIR:-/tmp}" \
    yosys -q -W "Latch inferred" -c "$sim_dir/cell_models.tcl" \
    || fail "cell models not built or not equal to the Liberty (log $work/cell_models.log)"
  require_file "$work/cells.v"

  # Netlist without the physical-only cells, which are written without ports and have no model
  awk '!/^ *[A-Za-z0-9_]+ +[^ ]+ *\(\);$/' "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"
  grep -q '^module tickseed[ (]' "$work/netlist.v" || fail "$netlist has no module tickseed"
}

# Options after the testbench (a define, for example) go to the compiler.
prepare_simulation() {
  local top=$1 testbench=$2
  shift 2
  require_file "$testbench"
  for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
  done
  prepare_netlist
  rm -f "$work/simulation.vvp"

  # Any warning of the elaboration (a port left open, a width mismatch) fails the check.
  run_limited 600 "$work/compile.log" iverilog -g2012 "$@" -o "$work/simulation.vvp" -s "$top" \
    "$testbench" "$work/netlist.v" "$work/cells.v" \
    "$root/tb/macros/ICGx1_ASAP7_75t_R.v" "$sim_dir/clock_gates.v" \
    "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v" \
    || { tail -20 "$work/compile.log"; fail "compilation failed (log $work/compile.log)"; }
  if grep -qi 'warning' "$work/compile.log"; then
    grep -i 'warning' "$work/compile.log" | head -20
    fail "compilation gave warnings (log $work/compile.log)"
  fi
  echo "compiled $netlist in $elapsed s"
}

# The run passes only with its PASS line, no FAIL line and a clean exit.
run_simulation() {
  local limit=$1
  shift
  run_limited "$limit" "$work/simulation.log" vvp -n "$work/simulation.vvp" "$@"
  local status=$?
  grep -v '\$finish called' "$work/simulation.log"
  [[ $status -eq 0 ]] || fail "simulation exited with status $status (log $work/simulation.log)"
  grep -q "^FAIL" "$work/simulation.log" && fail "see $work/simulation.log"
  grep -q "^PASS $check" "$work/simulation.log" || fail "no result in $work/simulation.log"
}
