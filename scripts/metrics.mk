# Metric checks on the final layout, for the targets that the sign-off command does not judge

DATABASE ?= $(PNR)/final.odb
METRICS_DIR ?= build/metrics
METRIC_CHECKS ?= outline clock_tree slvt_share scan_chains
# Extraction of the routed design takes the clock check longest, well inside the hour.
METRICS_TIMEOUT ?= 3600
# The bad cases need a built clock tree but no routing.
METRICS_CASE_DB ?= $(PNR)/6_cts.odb

# A check's figures start at its database line. Tool messages stay in the log, but a
# FAIL or an error is shown wherever it comes.
metric_figures = awk '/^database /{on = 1} /^(FAIL|Error)/ || (on && !/^\[(INFO|WARNING)/)'

.PHONY: metrics metrics-cases

# Every check runs, and the target fails after the last if any failed. A check that
# stops without a FAIL line of its own (crash, time-out) gets one here.
metrics:
	@mkdir -p $(METRICS_DIR)
	@failed=""; \
	for check in $(METRIC_CHECKS); do \
	  log=$(METRICS_DIR)/$$check.log; start=$$(date +%s); \
	  DATABASE=$(DATABASE) METRICS_DIR=$(METRICS_DIR) \
	    timeout $(METRICS_TIMEOUT) $(OPENROAD) scripts/metrics/$$check.tcl > $$log 2>&1; \
	  status=$$?; \
	  $(metric_figures) $$log; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$check: timed out after $(METRICS_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $$log; then \
	    echo "FAIL $$check: stopped with status $$status, see $$log"; \
	  fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; echo; \
	  [ $$status -eq 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metrics failed:$$failed"; exit 1; fi; \
	echo "metrics: all passed"

# Bad cases, each as name:check:pattern. The case script writes a bad copy of the case
# database, and the check must fail on it with a FAIL line that matches the pattern (a
# grep expression without blanks). The patterns name a figure that passes on the
# clock tree database, so a case cannot pass on a failure that was there before.
METRIC_DATABASE_CASES := wide_die:outline:ratio slvt_swap:slvt_share:SLVT \
  short_chain:scan_chains:differ sync_tail:scan_chains:synchronizer \
  macro_on_port:clock_tree:bank.0..g_lane.0..u_ram.u_macro/clk.*fast \
  late_register_clock:clock_tree:reg_clk.mean.insertion.is.+

metrics-cases:
	@mkdir -p $(METRICS_DIR)/cases
	@set -f; cases=$(METRICS_DIR)/cases; \
	expect_fail() { \
	  name=$$1; check=$$2; pattern=$$3; shift 3; \
	  if env "$$@" METRICS_DIR=$$cases timeout $(METRICS_TIMEOUT) $(OPENROAD) \
	      scripts/metrics/$$check.tcl > $$cases/$$name.check 2>&1; then \
	    echo "$$name: $$check passed a bad input"; return 1; \
	  fi; \
	  grep -q "^FAIL.*$$pattern" $$cases/$$name.check || { echo "$$name: $$check did not fail on $$pattern"; return 1; }; \
	  echo "$$name: $$check failed as it must"; grep '^FAIL' $$cases/$$name.check | head -4; \
	}; \
	for entry in $(METRIC_DATABASE_CASES); do \
	  IFS=: read name check pattern <<< "$$entry"; \
	  DATABASE=$(METRICS_CASE_DB) OUTPUT_DB=$$cases/$$name.odb \
	    $(OPENROAD) tests/cases/metrics_$$name.tcl > $$cases/$$name.log 2>&1 \
	    || { echo "$$name: the bad database was not written, see $$cases/$$name.log"; exit 1; }; \
	  expect_fail $$name $$check "$$pattern" DATABASE=$$cases/$$name.odb PARASITICS=placement || exit 1; \
	done; \
	expect_fail missing_database outline read DATABASE=$$cases/missing.odb || exit 1; \
	expect_fail no_register_clock clock_tree no.clock.reg_clk DATABASE=$(METRICS_CASE_DB) PARASITICS=placement \
	  SDC=tests/cases/metrics_no_register_clock.sdc || exit 1; \
	expect_fail clock_slew clock_tree clock-path DATABASE=$(METRICS_CASE_DB) PARASITICS=placement \
	  SDC=tests/cases/metrics_clock_slew/func.sdc || exit 1; \
	expect_fail unrouted clock_tree routed DATABASE=$(METRICS_CASE_DB) || exit 1

# Congestion and pin density of the global route, summarized in a box (for the run records)
CONGESTION_DB ?= $(PNR)/7_grt.odb
CONGESTION_BOX ?= 261 119 307 129
.PHONY: congestion-map
congestion-map:
	@mkdir -p $(METRICS_DIR)/congestion
	DATABASE=$(CONGESTION_DB) OUTPUT=$(METRICS_DIR)/congestion \
	  $(OPENROAD) scripts/metrics/congestion_map.tcl > $(METRICS_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(METRICS_DIR)/congestion.log; exit 1; }
	python3 scripts/metrics/congestion_summary.py $(METRICS_DIR)/congestion/routing.csv \
	  $(METRICS_DIR)/congestion/pins.csv "$(CONGESTION_BOX)"
