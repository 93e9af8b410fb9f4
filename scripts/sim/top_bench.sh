#!/bin/bash
# Runs of the top-level testbench with Verilator, on the RTL or on a copy of some of its files

set -u -o pipefail
cd "$(dirname "$0")/../.."
copy=${RTL_COPY:-}
work=${WORK:-build/top_bench}
run=${RUN:-+test=mbist}
threads=${THREADS:-3}

fail() {
  echo "FAIL top bench: $*"
  exit 1
}

for tool in verilator make c++ python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Sources
# design.json gives the files in order, and a file of the same name in RTL_COPY replaces one.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
sources=()
replaced=0
for file in $files; do
  if [[ -n $copy && -f $copy/$(basename "$file") ]]; then
    sources+=("$copy/$(basename "$file")")
    replaced=$((replaced + 1))
  else
    sources+=("$file")
  fi
done
if [[ -n $copy && $replaced -eq 0 ]]; then
  fail "$copy replaces no file of design.json"
fi
for file in "${sources[@]}" tb/tks_tb.sv tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v \
    tb/macros/ICGx1_ASAP7_75t_R.v; do
  [[ -r $file && -s $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# Build
timeout --kill-after=30 600 verilator --cc --exe --main --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module tickseed_tb --prefix Vtop -Mdir "$work/obj" -o top_bench -Itb \
  tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/macros/ICGx1_ASAP7_75t_R.v \
  "${sources[@]}" tb/tks_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Verilator failed (log $work/build.log)"; }

# The testbench's initial process becomes one C++ function of about 10 MB, which g++ takes about
# 25 minutes to optimize, so its file is moved to the slow classes and compiled without -O.
classes=$work/obj/Vtop_classes.mk
largest=$(cd "$work/obj" && ls -S Vtop___024root__*.cpp 2> /dev/null | head -1)
largest=${largest%.cpp}
grep -q "^  $largest \\\\$" "$classes" || fail "no class file $largest in $classes"
sed -i -e "/^VM_CLASSES_FAST/,/^\$/{/^  $largest \\\\\$/d}" \
  -e "s/^VM_CLASSES_SLOW += \\\\\$/&\n  $largest \\\\/" "$classes"
timeout --kill-after=30 900 make -s -C "$work/obj" -f Vtop.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "compilation failed (log $work/build.log)"; }
[[ -x $work/obj/top_bench ]] || fail "no simulator in $work/obj"

# Runs
# RUN may hold several runs separated by semicolons, which share the build. Each run has its
# logs under the name of its test, and every run is simulated even when one before it failed.
# The limit is far above the run time, so that a hung simulation fails.
IFS=';' read -r -a runs <<< "$run"
failed=0
simulated=0
for one in "${runs[@]}"; do
  read -r -a plusargs <<< "$one"
  [[ ${#plusargs[@]} -gt 0 ]] || continue
  name=run
  for arg in "${plusargs[@]}"; do
    [[ $arg == +test=* ]] && name=${arg#+test=}
  done
  log=$work/$name.log
  simulated=$((simulated + 1))
  result=$work/$name.result.log
  timeout --kill-after=30 300 "$work/obj/top_bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=1.176 \
    > "$log" 2>&1
  status=$?
  grep -v '^- ' "$log" > "$result"
  cat "$result"
  if [[ $status -ne 0 ]]; then
    echo "FAIL top bench: simulation exited with status $status (log $log)"
    failed=1
  elif [[ $(tail -n 1 "$result") != "BENCH PASS" ]]; then
    echo "FAIL top bench: no BENCH PASS at the end of $log"
    failed=1
  else
    echo "PASS top bench ${plusargs[*]}"
  fi
done
[[ $simulated -gt 0 ]] || fail "no run in RUN"
exit $failed
