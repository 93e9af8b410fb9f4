#!/bin/bash
# Four-state reset simulation of a gate-level netlist: no control output may stay unknown

set -u -o pipefail
check="reset xprop"
netlist=${NETLIST:-build/pnr/final.v}
work=${WORK:-build/sim_checks/reset_xprop}
source "$(dirname "$0")/gate_sim.sh"

prepare_simulation reset_xprop_tb "$sim_dir/reset_xprop_tb.sv"
run_simulation 600
echo "simulated in $elapsed s"
