SHELL := /bin/bash
.DELETE_ON_ERROR:

# Every tool run stays at 4 threads, since the machine is shared.
THREADS := 4
export OMP_NUM_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen
OPENROAD := openroad -threads $(THREADS) -no_init -exit

include flow/synth.mk

PNR ?= build/pnr
SYNTH_ODB ?= $(SYNTH_DATABASE)
SDC_FUNC ?= constraints/func.sdc
SDC_FLOW ?= constraints/flow.sdc
# The stages from the clock tree on run outside CI, on 8 threads.
ROUTE_THREADS := 8
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_init -exit
# Detailed routing runs alone and its first rounds keep every core busy.
DROUTE_THREADS := 14

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-cases model bench function mutant-proofs early ci FORCE

floorplan: $(PNR)/2_floorplan.odb
pdn: $(PNR)/3_pdn.odb
place: $(PNR)/4_place.odb
.PHONY: scan spares
scan: $(PNR)/5_scan.odb
spares: $(PNR)/5_1_spares.odb
.PHONY: cts recover groute route fix repair reroute eco finish gds
cts: $(PNR)/6_cts.odb
recover: $(PNR)/6_2_recover.odb
groute: $(PNR)/7_grt.odb
route: $(PNR)/8_route.odb
fix: $(PNR)/8_fixed.odb
repair: $(PNR)/8_1_repair.odb
reroute: $(PNR)/8_2_reroute.odb
eco: $(PNR)/8_eco.odb
finish: $(PNR)/final.odb
gds: $(PNR)/final.gds

# Content stamps
# The checkout is laid out anew each session, so file dates mean nothing. Each
# stage depends on a stamp that holds the hashes of its scripts, its inputs and
# the tool, and the stamp is rewritten only when one of them changes.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { openroad -version; $(if $(2),echo '$(2)';) sha256sum $(1); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(PNR)/floorplan.stamp: flow/floorplan.tcl flow/macros.tcl flow/settings.tcl $(SYNTH_ODB) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/pdn.stamp: flow/pdn.tcl flow/macros.tcl flow/settings.tcl $(PNR)/floorplan.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/place.stamp: flow/place.tcl flow/anchors.tcl flow/padding.tcl flow/modes.tcl flow/checks.tcl flow/macros.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FUNC) $(wildcard constraints/*.sdc) $(PNR)/pdn.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/spares.stamp: flow/spares.tcl flow/regions.tcl flow/padding.tcl flow/checks.tcl flow/macros.tcl flow/settings.tcl $(PNR)/scan.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/tree.stamp: flow/tree.tcl flow/padding.tcl flow/modes.tcl flow/clocks.tcl flow/corners.tcl flow/checks.tcl flow/macros.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/spares.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/cts.stamp: flow/cts.tcl flow/padding.tcl flow/modes.tcl flow/clocks.tcl flow/corners.tcl flow/checks.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/tree.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/recover.stamp: flow/recover.tcl flow/modes.tcl flow/corners.tcl flow/checks.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/cts.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/groute.stamp: flow/groute.tcl flow/decap.tcl flow/regions.tcl flow/clocks.tcl flow/padding.tcl flow/modes.tcl flow/corners.tcl flow/checks.tcl flow/macros.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/recover.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

# The default routes once with more rounds (stage 'single' of flow/droute.tcl) and takes
# that route straight to the swaps of the ECO, as the sixth pass did (route-7: zero
# markers). FIRST_ROUTE=route with ECO_INPUT=$(PNR)/8_2_reroute.odb gives the older
# path of a short first route, a repair on its extraction and a second route of the
# whole block. The stamp holds the stage, so a change of it routes again.
FIRST_ROUTE ?= single
$(PNR)/droute.stamp: flow/droute.tcl flow/checks.tcl flow/settings.tcl $(PNR)/groute.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^),ROUTE_STAGE=$(FIRST_ROUTE))

$(PNR)/fix.stamp: flow/route_fix.sh flow/route_fix.tcl flow/route_fix_place.tcl flow/route_fix_check.tcl flow/route_fix_moves.txt flow/route_fix_resizes.txt flow/checks.tcl flow/settings.tcl $(PNR)/droute.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/repair.stamp: flow/eco_repair.tcl flow/padding.tcl flow/spef.tcl flow/extract.tcl flow/modes.tcl flow/corners.tcl flow/checks.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/droute.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/reroute.stamp: flow/droute.tcl flow/checks.tcl flow/settings.tcl $(PNR)/repair.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/eco.stamp: flow/eco.tcl flow/clocks.tcl flow/spef.tcl flow/extract.tcl flow/modes.tcl flow/corners.tcl flow/checks.tcl flow/settings.tcl flow/route_settings.tcl $(wildcard constraints/*.sdc) $(PNR)/reroute.stamp $(PNR)/fix.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/finish.stamp: flow/finish.tcl flow/extract.tcl flow/corners.tcl flow/checks.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(PNR)/eco.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PNR)/scan.stamp: flow/scan.tcl flow/padding.tcl flow/settings.tcl flow/checks.tcl flow/libraries.tcl $(SDC_FUNC) $(wildcard constraints/*.sdc) $(PNR)/place.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^))

# Stage times
# Each stage appends its start and end to one file, which the run records quote.
STAGE_TIMES = $(PNR)/stage_times.txt
define stage_begin
@mkdir -p $(PNR); echo "$$(date -u +%FT%TZ) begin $(@F)" >> $(STAGE_TIMES)
endef
define stage_end
@echo "$$(date -u +%FT%TZ) end $(@F)" >> $(STAGE_TIMES)
endef

# Stages
$(PNR)/2_floorplan.odb: $(PNR)/floorplan.stamp
	$(stage_begin)
	INPUT_DB=$(SYNTH_ODB) OUTPUT_DB=$@.tmp \
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/3_pdn.odb: $(PNR)/pdn.stamp $(PNR)/2_floorplan.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/2_floorplan.odb OUTPUT_DB=$@.tmp \
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/4_place.odb: $(PNR)/place.stamp $(PNR)/3_pdn.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/3_pdn.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FUNC) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR)/4_place.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# The scan-inserted netlist is written beside the database as the hand-off view.
$(PNR)/5_scan.odb: $(PNR)/scan.stamp $(PNR)/4_place.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/4_place.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FUNC) REPORT_DIR=$(PNR)/reports NETLIST=$(PNR)/5_scan.v \
	  $(OPENROAD) flow/scan.tcl 2>&1 | tee $(PNR)/5_scan.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# Spare cells after the chains are stitched, so that no chain takes them.
$(PNR)/5_1_spares.odb: $(PNR)/spares.stamp $(PNR)/5_scan.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/5_scan.odb OUTPUT_DB=$@.tmp REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD) flow/spares.tcl 2>&1 | tee $(PNR)/5_1_spares.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# From the clock tree on, the flow times with scan_en free (constraints/flow.sdc), so that
# the scan paths get hold repair and the scan enable a buffer tree.
$(PNR)/6_1_tree.odb: $(PNR)/tree.stamp $(PNR)/5_1_spares.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/5_1_spares.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FLOW) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/tree.tcl 2>&1 | tee $(PNR)/6_1_tree.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/6_cts.odb: $(PNR)/cts.stamp $(PNR)/6_1_tree.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/6_1_tree.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FLOW) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/cts.tcl 2>&1 | tee $(PNR)/6_cts.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# Area recovery after the tree (flow/recover.tcl says why it is a stage of its own).
$(PNR)/6_2_recover.odb: $(PNR)/recover.stamp $(PNR)/6_cts.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/6_cts.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FLOW) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/recover.tcl 2>&1 | tee $(PNR)/6_2_recover.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/7_grt.odb: $(PNR)/groute.stamp $(PNR)/6_2_recover.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/6_2_recover.odb OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FLOW) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/groute.tcl 2>&1 | tee $(PNR)/7_grt.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/8_route.odb: $(PNR)/droute.stamp $(PNR)/7_grt.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/7_grt.odb OUTPUT_DB=$@.tmp REPORT_DIR=$(PNR)/reports ROUTE_STAGE=$(FIRST_ROUTE) \
	  openroad -threads $(DROUTE_THREADS) -no_init -exit flow/droute.tcl 2>&1 | tee $(PNR)/8_route.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# Repair on the first route's database (flow/route_fix.tcl): cells of
# flow/route_fix_resizes.txt take a stronger master and cells of flow/route_fix_moves.txt move
# along their rows, and their nets and the nets at the route's markers are routed again with
# every other wire held, in rounds (flow/route_fix.sh) until the router's rule check, in a
# session of its own, marks nothing around them. A resized cell grows east, or west where a
# cell stands east of it. An entry of either list whose cell is not at its listed place, or a
# resize with no room on either side, belongs to another layout and is not applied
# ($(PNR)/reports/8_fix_lists.rpt says which). Marker repairs by it alone left 2 to 17 markers on the first route of
# run signoff-9 (runs/fix-1.rst); the resize of signoff-10 routed clean.
$(PNR)/8_fixed.odb: $(PNR)/fix.stamp $(PNR)/8_route.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/8_route.odb DRC_REPORT=$(PNR)/reports/8_route_drc.rpt FIX_MOVES=flow/route_fix_moves.txt \
	  FIX_RESIZES=flow/route_fix_resizes.txt OUTPUT_DB=$@.tmp FIX_THREADS=$(ROUTE_THREADS) \
	  REPORT_DIR=$(PNR)/reports flow/route_fix.sh $(OPENROAD_ROUTE) 2>&1 | tee $(PNR)/8_fix.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# ECO: repair on the routed database's extracted parasitics, a second detailed route of
# the whole block, and then threshold-voltage swaps, which need no new routing, timed in
# the sign-off modes' case analysis. Each routed database is extracted in a session of
# its own (flow/spef.tcl).
$(PNR)/8_route.spef: $(PNR)/repair.stamp $(PNR)/8_route.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/8_route.odb OUTPUT_SPEF=$@.tmp \
	  $(OPENROAD_ROUTE) flow/spef.tcl 2>&1 | tee $(PNR)/8_route_spef.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/8_1_repair.odb: $(PNR)/repair.stamp $(PNR)/8_route.odb $(PNR)/8_route.spef
	$(stage_begin)
	INPUT_DB=$(PNR)/8_route.odb SPEF_FILE=$(PNR)/8_route.spef OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FUNC) \
	  REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/eco_repair.tcl 2>&1 | tee $(PNR)/8_1_repair.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

$(PNR)/8_2_reroute.odb: $(PNR)/reroute.stamp $(PNR)/8_1_repair.odb
	$(stage_begin)
	INPUT_DB=$(PNR)/8_1_repair.odb OUTPUT_DB=$@.tmp REPORT_DIR=$(PNR)/reports/reroute ROUTE_STAGE=reroute \
	  openroad -threads $(DROUTE_THREADS) -no_init -exit flow/droute.tcl 2>&1 | tee $(PNR)/8_2_reroute.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# The swaps take the first routed database after its repair by default (see FIRST_ROUTE above).
ECO_INPUT ?= $(PNR)/8_fixed.odb
$(PNR)/8_eco.spef: $(PNR)/eco.stamp $(ECO_INPUT)
	$(stage_begin)
	INPUT_DB=$(ECO_INPUT) OUTPUT_SPEF=$@.tmp \
	  $(OPENROAD_ROUTE) flow/spef.tcl 2>&1 | tee $(PNR)/8_eco_spef.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# The setup swaps and the hold swaps run in sessions of their own (flow/eco.tcl says why).
$(PNR)/8_eco.odb: $(PNR)/eco.stamp $(ECO_INPUT) $(PNR)/8_eco.spef
	$(stage_begin)
	INPUT_DB=$(ECO_INPUT) SPEF_FILE=$(PNR)/8_eco.spef OUTPUT_DB=$@.setup.tmp SDC_FILE=$(SDC_FUNC) \
	  REPORT_DIR=$(PNR)/reports ECO_PHASE=setup \
	  $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(PNR)/8_eco.log; test $${PIPESTATUS[0]} -eq 0
	INPUT_DB=$@.setup.tmp SPEF_FILE=$(PNR)/8_eco.spef OUTPUT_DB=$@.tmp SDC_FILE=$(SDC_FUNC) \
	  REPORT_DIR=$(PNR)/reports ECO_PHASE=hold \
	  $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(PNR)/8_eco_hold.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $@.setup.tmp
	mv $@.tmp $@
	$(stage_end)

# The final database, its DEF and netlist come together from one run.
# FINISH_INPUT=$(PNR)/8_route.odb finishes the first routed database without the ECO.
FINISH_INPUT ?= $(PNR)/8_eco.odb
$(PNR)/final.odb: $(PNR)/finish.stamp $(FINISH_INPUT)
	$(stage_begin)
	INPUT_DB=$(FINISH_INPUT) OUTPUT_DB=$@.tmp OUTPUT_DEF=$(PNR)/final.def OUTPUT_NETLIST=$(PNR)/final.v \
	  SDC_FILE=$(SDC_FUNC) REPORT_DIR=$(PNR)/reports \
	  $(OPENROAD_ROUTE) flow/finish.tcl 2>&1 | tee $(PNR)/9_final.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@
	$(stage_end)

# Bump feed of the IR check, from the power grid
# The committed copy in signoff/ must equal a fresh one, which sign-off's rebuilt check holds.
.PHONY: bumps
bumps: $(PNR)/bumps.toml
	cp $< signoff/bumps.toml

$(PNR)/bumps.toml: scripts/bump_sources.tcl $(PNR)/3_pdn.odb
	DATABASE=$(PNR)/3_pdn.odb OUTPUT=$@.tmp $(OPENROAD) scripts/bump_sources.tcl
	mv $@.tmp $@

# GDS
# KLayout streams the final DEF with the cells' GDS. The SRAM models have no layout
# and stay empty cells, as black boxes.
ASAP7 := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef

$(PNR)/klayout.lyt: $(PNR)/finish.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(PNR)

# KLayout's DEF reader joins a path whose end segment is shorter than its width, and the
# joined path can stop short of the database's wire (signoff-2: six M2 wires), so those
# nets' wires are added again from the database (flow/gds_patch.py).
$(PNR)/final.gds: $(PNR)/final.odb $(PNR)/klayout.lyt flow/gds_patch.py flow/gds_wires.tcl
	$(stage_begin)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tickseed -rd in_def=$(PNR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@.tmp.gds \
	  -rd tech_file=$(PNR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR)/9_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/gds_patch.py $(PNR)/9_gds.log $(PNR)/final.def $(PNR)/final.odb $@.tmp.gds $@.patched.gds $(PNR) \
	  2>&1 | tee $(PNR)/9_gds_patch.log; test $${PIPESTATUS[0]} -eq 0
	rm $@.tmp.gds
	mv $@.patched.gds $@
	$(stage_end)

# Hand-off views
# Each view is written from the final layout and read back once (scripts/views.mk).
include scripts/views.mk

# Sign-off
# The whole sign-off run on the final layout, then the project's own checks of what it
# does not measure. The own checks run even when sign-off fails, and either failure
# fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The own checks run beside the sign-off run, whose log is shown when it ends. They and
# the views keep going past a failing check (-k): in signoff-6 the metrics' failure
# stopped the views half built.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_THREADS := 8
.PHONY: signoff own-checks
# The hand-off views are built beside the sign-off run too, and their failure fails the target.
signoff: $(PNR)/final.gds $(PNR)/bumps.toml
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@date -u +"%FT%TZ begin signoff" >> $(STAGE_TIMES)
	signoff run signoff/tickseed.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	  $(MAKE) -k -j 2 own-checks views; own=$$?; \
	  wait $$run; verdict=$$?; cat $(SIGNOFF_OUT).log; \
	  date -u +"%FT%TZ end signoff" >> $(STAGE_TIMES); \
	  test $$verdict -eq 0 -a $$own -eq 0

own-checks: scan-shift scan-capture xprop-reset bist-rtl bist-netlist metrics

# The check reads the stitched database, so the chains are held to their targets too.
check-floorplan: $(PNR)/5_scan.odb
	DATABASE=$(PNR)/5_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each bad case must make the check fail.
check-floorplan-cases: $(PNR)/4_place.odb
	@mkdir -p $(PNR)/cases
	@for case in moved_macro moved_pin; do \
	  DATABASE=$(PNR)/4_place.odb OUTPUT_DB=$(PNR)/cases/$$case.odb \
	    $(OPENROAD) tests/cases/floorplan_$$case.tcl > $(PNR)/cases/$$case.log 2>&1 || exit 1; \
	  if DATABASE=$(PNR)/cases/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl > $(PNR)/cases/$$case.check 2>&1; then \
	    echo "$$case: check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(PNR)/cases/$$case.check || { echo "$$case: check did not run"; exit 1; }; \
	  echo "$$case: check failed as it must"; grep '^FAIL' $(PNR)/cases/$$case.check | head -8; \
	done
	@if SETTINGS=tests/cases/floorplan_wrong_layer/settings.tcl DATABASE=$(PNR)/4_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(PNR)/cases/wrong_layer.check 2>&1; then \
	  echo "wrong_layer: check passed bad settings"; exit 1; \
	fi
	@grep -q '^FAIL' $(PNR)/cases/wrong_layer.check || { echo "wrong_layer: check did not run"; exit 1; }
	@echo "wrong_layer: check failed as it must"; grep '^FAIL' $(PNR)/cases/wrong_layer.check

# The project's own checks on the final layout, beside the sign-off command
include scripts/sim.mk
include scripts/metrics.mk

# Models, bench and early sign-off
model:
	$(MAKE) -C models model

bench:
	signoff run signoff/tickseed.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

function:
	signoff run signoff/tickseed.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Formal proofs of the mutants that sign-off's own equivalence analysis leaves undecided,
# and the driver reporting a caught mutant as different (about 20 minutes, outside CI)
mutant-proofs:
	scripts/mutant_proofs/run.sh
	scripts/mutant_proofs/run.sh tests/cases/mutant_proof_caught.sby | grep -q '^MUTANT 31 DIFFERS '
	scripts/mutant_proofs/run.sh tests/cases/mutant_proof_unpaired.sby | grep -q '^MUTANT 32 UNDECIDED equiv ERROR '

early: $(PNR)/4_place.odb
	signoff run signoff/tickseed.toml --early $(PNR)/4_place.odb -j $(THREADS)

# The stage checks must stop the flow on a constraint that matches nothing.
check-flow-cases: $(PNR)/4_place.odb
	@mkdir -p $(PNR)/cases
	@if $(OPENROAD) tests/cases/flow_unmatched_sdc.tcl > $(PNR)/cases/unmatched_sdc.log 2>&1; then \
	  echo "unmatched_sdc: the stage check passed a bad constraint"; exit 1; \
	fi
	@echo "unmatched_sdc: stage check failed as it must"; grep 'match nothing' $(PNR)/cases/unmatched_sdc.log
	@rm -rf $(PNR)/cases/route_fix_other_layout $(PNR)/cases/route_fix_unknown_master
	@mkdir -p $(PNR)/cases/route_fix_other_layout $(PNR)/cases/route_fix_unknown_master
	@: > $(PNR)/cases/route_fix_no_markers.rpt
	@INPUT_DB=$(PNR)/4_place.odb DRC_REPORT=$(PNR)/cases/route_fix_no_markers.rpt FIX_MOVES=flow/route_fix_moves.txt \
	  FIX_RESIZES=tests/cases/route_fix_other_layout.txt OUTPUT_DB=$(PNR)/cases/route_fix_other_layout/out.odb \
	  FIX_THREADS=$(THREADS) REPORT_DIR=$(PNR)/cases/route_fix_other_layout flow/route_fix.sh $(OPENROAD) \
	  > $(PNR)/cases/route_fix_other_layout.log 2>&1 \
	  || { echo "route_fix_other_layout: the route fix stopped on another layout's list"; tail -5 $(PNR)/cases/route_fix_other_layout.log; exit 1; }
	@test -s $(PNR)/cases/route_fix_other_layout/out.odb \
	  && test "$$(grep -c ': not applied, ' $(PNR)/cases/route_fix_other_layout/8_fix_lists.rpt)" -eq 2 \
	  && ! grep -q ': applied at ' $(PNR)/cases/route_fix_other_layout/8_fix_lists.rpt \
	  || { echo "route_fix_other_layout: the route fix applied an entry of another layout or wrote no database"; exit 1; }
	@echo "route_fix_other_layout: neither entry applied, database written"; cat $(PNR)/cases/route_fix_other_layout/8_fix_lists.rpt
	@if INPUT_DB=$(PNR)/4_place.odb DRC_REPORT=$(PNR)/cases/route_fix_no_markers.rpt FIX_MOVES=flow/route_fix_moves.txt \
	    FIX_RESIZES=tests/cases/route_fix_unknown_master.txt OUTPUT_DB=$(PNR)/cases/route_fix_unknown_master/out.odb \
	    FIX_THREADS=$(THREADS) REPORT_DIR=$(PNR)/cases/route_fix_unknown_master flow/route_fix.sh $(OPENROAD) \
	    > $(PNR)/cases/route_fix_unknown_master.log 2>&1; then \
	  echo "route_fix_unknown_master: the route fix passed a resize to no master"; exit 1; \
	fi
	@grep -q 'resize: no master BUFx99_ASAP7_75t_L' $(PNR)/cases/route_fix_unknown_master.log \
	  || { echo "route_fix_unknown_master: the route fix did not stop on the master"; exit 1; }
	@echo "route_fix_unknown_master: the route fix stopped as it must"
	@DATABASE=$(PNR)/4_place.odb $(OPENROAD) scripts/flow_tests/route_fix_place.tcl > $(PNR)/cases/route_fix_place.log 2>&1 \
	  || { echo "route_fix_place: the resize place test failed"; grep '^FAIL\|Error' $(PNR)/cases/route_fix_place.log; exit 1; }
	@test "$$(grep -c '^PASS' $(PNR)/cases/route_fix_place.log)" -eq 3 \
	  || { echo "route_fix_place: the resize place test did not report its three cases"; exit 1; }
	@echo "route_fix_place: east, west and no room as the row's cells give"; grep '^PASS' $(PNR)/cases/route_fix_place.log
	@if PLACE_SCRIPT=tests/cases/route_fix_place_east_only.tcl DATABASE=$(PNR)/4_place.odb \
	    $(OPENROAD) scripts/flow_tests/route_fix_place.tcl > $(PNR)/cases/route_fix_place_east_only.log 2>&1; then \
	  echo "route_fix_place_east_only: the resize place test passed a place that grows east alone"; exit 1; \
	fi
	@grep -q '^FAIL west' $(PNR)/cases/route_fix_place_east_only.log \
	  || { echo "route_fix_place_east_only: the test did not fail on the west case"; exit 1; }
	@echo "route_fix_place_east_only: the resize place test failed as it must"

# Unit testbench of the MBIST collar
# Mutant 29 changes the collar's scan bypass, which reaches the ports only in test mode, so
# the unit bench covers it and must fail on that change as the proof case writes it.
UNIT := build/unit
COLLAR_MUTANT := \# mutate rtl/tks_mbist_collar.sv 88 {r_we ^ r_ce} {1'b0 ^ r_ce}
.PHONY: collar-unit collar-unit-cases

collar-unit:
	@mkdir -p $(UNIT)
	WORK=$(UNIT)/collar scripts/sim/collar_unit.sh 2>&1 | tee $(UNIT)/collar.log; test $${PIPESTATUS[0]} -eq 0

collar-unit-cases:
	@mkdir -p $(UNIT)/cases
	@grep -Fx "$(COLLAR_MUTANT)" scripts/mutant_proofs/m29.sby > $(UNIT)/cases/collar_mutant_29.case \
	  || { echo "collar_mutant_29: the proof case no longer names this mutation"; exit 1; }
	@rm -rf $(UNIT)/cases/collar_mutant_29
	@tclsh scripts/mutant_proofs/mutate.tcl $(UNIT)/cases/collar_mutant_29.case $(UNIT)/cases/collar_mutant_29
	@if COLLAR_SRC=$(UNIT)/cases/collar_mutant_29/tks_mbist_collar.sv WORK=$(UNIT)/cases/collar_mutant_29/work \
	    scripts/sim/collar_unit.sh > $(UNIT)/cases/collar_mutant_29.log 2>&1; then \
	  echo "collar_mutant_29: check passed a bad collar"; exit 1; \
	fi
	@grep -q '^UNIT FAIL .* bypass ' $(UNIT)/cases/collar_mutant_29.log \
	  || { echo "collar_mutant_29: check did not fail on the bypass"; exit 1; }
	@echo "collar_mutant_29: check failed as it must"
	@grep '^UNIT FAIL' $(UNIT)/cases/collar_mutant_29.log

# Top-level testbench on mutant 29
# The mbist run drives the block in test mode and must fail on two copies: the case's change of the
# collar of data bank 3 lane 0 alone, where the mutants check places the mutant, on the lane pair
# rule, and the proof case's change of the collar module, which reaches all 22 collars, on the row
# rule. The build moves the testbench's large initial process out of -O1 (scripts/sim/top_bench.sh).
BENCH_CASES := build/bench_cases
.PHONY: bench-cases

bench-cases:
	@mkdir -p $(BENCH_CASES)
	@grep -Fx "$(COLLAR_MUTANT)" scripts/mutant_proofs/m29.sby > $(BENCH_CASES)/all_collars.case \
	  || { echo "bench_all_collars: the proof case no longer names this mutation"; exit 1; }
	@rm -rf $(BENCH_CASES)/bench_mutant_29 $(BENCH_CASES)/all_collars
	@tclsh scripts/mutant_proofs/mutate.tcl tests/cases/bench_mutant_29.case $(BENCH_CASES)/bench_mutant_29
	@if RTL_COPY=$(BENCH_CASES)/bench_mutant_29 WORK=$(BENCH_CASES)/bench_mutant_29/work \
	    scripts/sim/top_bench.sh > $(BENCH_CASES)/bench_mutant_29.log 2>&1; then \
	  echo "bench_mutant_29: the mbist run passed a bad collar"; exit 1; \
	fi
	@grep -q '^ERROR .* test mode: sqa beat 0 .*(data bank 3): lane [01] holds .*, lane [01] does not$$' \
	    $(BENCH_CASES)/bench_mutant_29.log && grep -q '^BENCH FAIL mbist' $(BENCH_CASES)/bench_mutant_29.log \
	  || { echo "bench_mutant_29: the mbist run did not fail on lanes 0-1 of data bank 3"; exit 1; }
	@echo "bench_mutant_29: check failed as it must"
	@grep -E '^ERROR|^BENCH' $(BENCH_CASES)/bench_mutant_29.log | head -4
	@tclsh scripts/mutant_proofs/mutate.tcl $(BENCH_CASES)/all_collars.case $(BENCH_CASES)/all_collars
	@if RTL_COPY=$(BENCH_CASES)/all_collars WORK=$(BENCH_CASES)/all_collars/work \
	    scripts/sim/top_bench.sh > $(BENCH_CASES)/all_collars.log 2>&1; then \
	  echo "bench_all_collars: the mbist run passed a bad collar"; exit 1; \
	fi
	@grep -q '^ERROR .* test mode: .*, which no slot in use has$$' $(BENCH_CASES)/all_collars.log \
	    && grep -q '^BENCH FAIL mbist' $(BENCH_CASES)/all_collars.log \
	  || { echo "bench_all_collars: the mbist run did not fail on the row of a write"; exit 1; }
	@echo "bench_all_collars: check failed as it must"
	@grep -E '^ERROR|^BENCH' $(BENCH_CASES)/all_collars.log | head -4

# Runs that release 1.0 fails
# Each run of the extra bench in signoff/tickseed.toml must pass on rtl/ and fail on the RTL of
# release 1.0 (commit 01c552f) with the ERROR line of its own check, which shows that it catches
# what it was written for. Both builds run side by side with two threads each.
FAULT_TESTS := build/fault_tests
FAULT_RELEASE := 01c552f
FAULT_RUNS := queue_contention reset_in_command flapping_timeouts one_side_rate
fault_error_queue_contention := queue contention: command .* (never left on either side|has no status)|sent twice as
fault_error_reset_in_command := of the 16 commands after the reset left whole
fault_error_flapping_timeouts := flapping timeouts: [0-9]+ of 300 commands not reissued within
fault_error_one_side_rate := cycles per command over the middle 2,200 commands
.PHONY: fault-tests

fault-tests:
	@rm -rf $(FAULT_TESTS)
	@mkdir -p $(FAULT_TESTS)/release_rtl
	@files=$$(git ls-tree --name-only $(FAULT_RELEASE) rtl/) && test -n "$$files" \
	  || { echo "fault-tests: no RTL at $(FAULT_RELEASE)"; exit 1; }; \
	  for file in $$files; do \
	    git show $(FAULT_RELEASE):$$file > $(FAULT_TESTS)/release_rtl/$$(basename $$file) || exit 1; \
	  done
	@RUN="$(foreach run,$(FAULT_RUNS),+test=$(run);)" THREADS=2 WORK=$(FAULT_TESTS)/current \
	  scripts/sim/top_bench.sh > $(FAULT_TESTS)/current.log 2>&1 & current=$$!; \
	  RUN="$(foreach run,$(FAULT_RUNS),+test=$(run);)" THREADS=2 RTL_COPY=$(FAULT_TESTS)/release_rtl \
	  WORK=$(FAULT_TESTS)/release scripts/sim/top_bench.sh > $(FAULT_TESTS)/release.log 2>&1; \
	  wait $$current; true
	@status=0; \
	$(foreach run,$(FAULT_RUNS), \
	  if test "$$(tail -n 1 $(FAULT_TESTS)/current/$(run).result.log 2>/dev/null)" = "BENCH PASS"; then \
	    echo "$(run): passes on rtl/"; \
	  else \
	    echo "$(run): FAIL on rtl/ (log $(FAULT_TESTS)/current/$(run).log)"; \
	    grep -E '^ERROR|^BENCH' $(FAULT_TESTS)/current/$(run).result.log 2>/dev/null | head -4; \
	    grep -E '^FAIL top bench: .*(/$(run)\.log|build\.log|not found|cannot|no simulator|replaces no)' $(FAULT_TESTS)/current.log; \
	    status=1; \
	  fi; \
	  if grep -q '^BENCH FAIL $(run):' $(FAULT_TESTS)/release/$(run).result.log 2>/dev/null \
	      && grep -Eq '^ERROR .*($(fault_error_$(run)))' $(FAULT_TESTS)/release/$(run).result.log; then \
	    echo "$(run): fails on release 1.0 as it must"; \
	    grep -E '^ERROR .*($(fault_error_$(run)))' $(FAULT_TESTS)/release/$(run).result.log | head -3; \
	  else \
	    echo "$(run): did not fail on release 1.0 with its own ERROR line (log $(FAULT_TESTS)/release/$(run).log)"; \
	    grep -E '^ERROR|^BENCH' $(FAULT_TESTS)/release/$(run).result.log 2>/dev/null | head -4; \
	    grep -E '^FAIL top bench: .*(build\.log|not found|cannot|no simulator|replaces no)' $(FAULT_TESTS)/release.log; \
	    status=1; \
	  fi;) \
	exit $$status

# Continuous integration: sign-off of the sources, the flow through placement and the checks on it
# .ci/run gives make three jobs, so that the function sign-off (4 threads) runs beside
# synthesis and placement (4 threads) and the benches.
ci: function early check-floorplan check-floorplan-cases check-flow-cases collar-unit collar-unit-cases bench-cases fault-tests

include scripts/metal_eco.mk

FORCE:
