# Gate-level simulations of the final netlist (scan shift, scan capture, control outputs after
# reset, March C-) and March C- on the RTL

NETLIST ?= build/pnr/final.v
CHAINS ?= build/pnr/reports/scan_chains.rpt
SIM_CHECKS := build/sim_checks
SIM_THREADS ?= 3

.PHONY: scan-shift scan-capture xprop-reset bist-rtl bist-netlist sim-cases bist-cases scan-capture-cases

scan-shift:
	@mkdir -p $(SIM_CHECKS)
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) WORK=$(SIM_CHECKS)/scan_shift \
	  scripts/sim/scan_shift.sh 2>&1 | tee $(SIM_CHECKS)/scan_shift.log; test $${PIPESTATUS[0]} -eq 0

scan-capture:
	@mkdir -p $(SIM_CHECKS)
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) WORK=$(SIM_CHECKS)/scan_capture \
	  scripts/sim/scan_capture.sh 2>&1 | tee $(SIM_CHECKS)/scan_capture.log; test $${PIPESTATUS[0]} -eq 0

bist-rtl:
	@mkdir -p $(SIM_CHECKS)
	DESIGN=rtl THREADS=$(SIM_THREADS) WORK=$(SIM_CHECKS)/bist_rtl \
	  scripts/sim/bist.sh 2>&1 | tee $(SIM_CHECKS)/bist_rtl.log; test $${PIPESTATUS[0]} -eq 0

bist-netlist:
	@mkdir -p $(SIM_CHECKS)
	DESIGN=netlist NETLIST=$(NETLIST) THREADS=$(SIM_THREADS) WORK=$(SIM_CHECKS)/bist_netlist \
	  scripts/sim/bist.sh 2>&1 | tee $(SIM_CHECKS)/bist_netlist.log; test $${PIPESTATUS[0]} -eq 0

xprop-reset:
	@mkdir -p $(SIM_CHECKS)
	NETLIST=$(NETLIST) WORK=$(SIM_CHECKS)/reset_xprop \
	  scripts/sim/reset_xprop.sh 2>&1 | tee $(SIM_CHECKS)/reset_xprop.log; test $${PIPESTATUS[0]} -eq 0

# Each check must fail on its bad copy of the netlist, and only where the copy was broken.
sim-cases:
	@mkdir -p $(SIM_CHECKS)/cases
	@awk -v chain=5 -v position=400 -f tests/cases/scan_skipped_flop.awk $(CHAINS) $(NETLIST) $(NETLIST) \
	  > $(SIM_CHECKS)/cases/scan_skipped_flop.v
	@if NETLIST=$(SIM_CHECKS)/cases/scan_skipped_flop.v CHAINS=$(CHAINS) WORK=$(SIM_CHECKS)/cases/scan_skipped_flop \
	    scripts/sim/scan_shift.sh > $(SIM_CHECKS)/cases/scan_skipped_flop.log 2>&1; then \
	  echo "scan_skipped_flop: check passed a bad netlist"; exit 1; \
	fi
	@grep -q '^chain  5: .*FAIL' $(SIM_CHECKS)/cases/scan_skipped_flop.log \
	  && test $$(grep -c ' pass$$' $(SIM_CHECKS)/cases/scan_skipped_flop.log) -eq 15 \
	  || { echo "scan_skipped_flop: check did not fail on chain 5 alone"; exit 1; }
	@echo "scan_skipped_flop: check failed as it must"
	@grep -E '^chain  5|^FAIL' $(SIM_CHECKS)/cases/scan_skipped_flop.log
	@awk -f tests/cases/xprop_open_hs_valid.awk $(NETLIST) > $(SIM_CHECKS)/cases/xprop_open_hs_valid.v
	@if NETLIST=$(SIM_CHECKS)/cases/xprop_open_hs_valid.v WORK=$(SIM_CHECKS)/cases/xprop_open_hs_valid \
	    scripts/sim/reset_xprop.sh > $(SIM_CHECKS)/cases/xprop_open_hs_valid.log 2>&1; then \
	  echo "xprop_open_hs_valid: check passed a bad netlist"; exit 1; \
	fi
	@grep -q '^FAIL hs_valid unknown' $(SIM_CHECKS)/cases/xprop_open_hs_valid.log \
	  && test $$(grep -c '^FAIL .* unknown at' $(SIM_CHECKS)/cases/xprop_open_hs_valid.log) -eq 1 \
	  || { echo "xprop_open_hs_valid: check did not fail on hs_valid alone"; exit 1; }
	@echo "xprop_open_hs_valid: check failed as it must"
	@grep '^FAIL' $(SIM_CHECKS)/cases/xprop_open_hs_valid.log

# The fail flag of metadata bank 1 never sets in this copy, so of the four runs only the
# second fault run, which plants a fault in that bank, may fail, and only on its map bit.
bist-cases:
	@mkdir -p $(SIM_CHECKS)/cases
	@awk -v collar='u_meta.g_bank[1]' -f tests/cases/bist_stuck_fail_flag.awk $(NETLIST) \
	  > $(SIM_CHECKS)/cases/bist_stuck_fail_flag.v
	@if DESIGN=netlist NETLIST=$(SIM_CHECKS)/cases/bist_stuck_fail_flag.v THREADS=$(SIM_THREADS) \
	    WORK=$(SIM_CHECKS)/cases/bist_stuck_fail_flag \
	    scripts/sim/bist.sh > $(SIM_CHECKS)/cases/bist_stuck_fail_flag.log 2>&1; then \
	  echo "bist_stuck_fail_flag: check passed a bad netlist"; exit 1; \
	fi
	@grep -qx 'FAIL bist: runs failed: fault_odd' $(SIM_CHECKS)/cases/bist_stuck_fail_flag.log \
	  && grep -q '^FAIL fault: MBIST_MAP 0x285a5a .*expected 0x2a5a5a$$' $(SIM_CHECKS)/cases/bist_stuck_fail_flag.log \
	  || { echo "bist_stuck_fail_flag: check did not fail on MBIST_MAP bit 17 alone"; exit 1; }
	@echo "bist_stuck_fail_flag: check failed as it must"
	@grep '^FAIL' $(SIM_CHECKS)/cases/bist_stuck_fail_flag.log

# One XOR of the bypass of data bank 2 lane 1 is turned into an XNOR, so bit 77 of that
# macro, and nothing else, must come out wrong.
scan-capture-cases:
	@mkdir -p $(SIM_CHECKS)/cases
	@$(PYTHON_EXE) tests/cases/scan_broken_bypass.py $(NETLIST) $(SIM_CHECKS)/cases/scan_broken_bypass.v \
	  'u_data.g_bank[2].g_lane[1].u_ram.u_macro' 77
	@if NETLIST=$(SIM_CHECKS)/cases/scan_broken_bypass.v CHAINS=$(CHAINS) WORK=$(SIM_CHECKS)/cases/scan_broken_bypass \
	    scripts/sim/scan_capture.sh > $(SIM_CHECKS)/cases/scan_broken_bypass.log 2>&1; then \
	  echo "scan_broken_bypass: check passed a bad netlist"; exit 1; \
	fi
	@grep -q '^u_data.g_bank\[2\].g_lane\[1\] .*FAIL 1 wrong' $(SIM_CHECKS)/cases/scan_broken_bypass.log \
	  && grep -q 'u_data.g_bank\[2\].g_lane\[1\] bit 77 ' $(SIM_CHECKS)/cases/scan_broken_bypass.log \
	  && test $$(grep -c 'bits checked, FAIL' $(SIM_CHECKS)/cases/scan_broken_bypass.log) -eq 1 \
	  || { echo "scan_broken_bypass: check did not fail on bit 77 of data bank 2 lane 1 alone"; exit 1; }
	@echo "scan_broken_bypass: check failed as it must"
	@grep -E 'FAIL|bit 77 ' $(SIM_CHECKS)/cases/scan_broken_bypass.log
