#!/bin/bash
# Scan shift simulation of a gate-level netlist through every chain of the stitching report

set -u -o pipefail
check="scan shift"
netlist=${NETLIST:-build/pnr/final.v}
chains=${CHAINS:-build/pnr/reports/scan_chains.rpt}
work=${WORK:-build/sim_checks/scan_shift}
source "$(dirname "$0")/gate_sim.sh"

require_file "$chains"
mkdir -p "$work"
rm -f "$work/lengths.hex"

# Chain lengths
# The summary table must list chains 0 to 15 from scan_in[i] to scan_out[i], with the output
# inverted exactly when the length is odd, and the flop table must hold as many flops per chain.
awk -v lengths="$work/lengths.hex" '
  BEGIN { rows = 0 }
  $1 == "chain" && $2 == "input" { table = 1; next }
  $1 == "chain" && $2 == "position" { table = 2; next }
  table == 1 && NF == 0 { table = 0; next }
  table == 1 {
    if ($1 !~ /^[0-9]+$/ || $1 + 0 != rows || $2 != "scan_in[" rows "]" || $3 != "scan_out[" rows "]" || $4 !~ /^[0-9]+$/ || $4 == 0) {
      print "bad summary row: " $0; bad = 1
    }
    polarity = ($4 % 2) ? "inverted" : "true"
    if ($6 != polarity) {
      print "chain " $1 ": " $4 " flops but scan_out marked " $6; bad = 1
    }
    length_of[rows] = $4
    rows++
    next
  }
  table == 2 && NF >= 4 {
    count[$1]++
    if ($2 != count[$1]) {
      print "chain " $1 ": position " $2 " out of order"; bad = 1
    }
  }
  END {
    if (rows != 16) {
      print "summary lists " rows " chains, not 16"; bad = 1
    }
    for (chain = 0; chain < rows; chain++) {
      if (count[chain] != length_of[chain]) {
        print "chain " chain ": " length_of[chain] " flops in the summary, " count[chain] + 0 " in the flop table"; bad = 1
      }
      printf "%x\n", length_of[chain] > lengths
    }
    exit bad
  }' "$chains" || fail "bad chain report $chains"

prepare_simulation scan_shift_tb "$sim_dir/scan_shift_tb.sv"
run_simulation 1200 +lengths="$work/lengths.hex"
echo "simulated in $elapsed s"
