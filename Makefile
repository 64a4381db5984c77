#==============================================================================
# Makefile
# Implementation flow of the equalizer engine
#==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
BPS_PHASES ?= 12
CPUS       ?= 0-3
THREADS    ?= 4

# Detailed routing runs wider; its result depends on the thread count, so
# the count is fixed here
ROUTE_CPUS    ?= 0-7
ROUTE_THREADS  = 8

export BUILD := build/eq_engine
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BPS_PHASES
export QT_QPA_PLATFORM := offscreen

include flow/config.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and barring it leaves DFFHQN flops for scan replacement
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS     = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) \
           BPS_PHASES=$(BPS_PHASES) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = taskset -c $(CPUS) openroad -exit -no_init -threads $(THREADS)

FLOW_TCL = flow/settings.tcl flow/common.tcl flow/report.tcl flow/parasitics.tcl
FLOW_SDC = constraints/func.sdc constraints/shift.sdc

#------------------------------------------------------------------------------
# Stage stamps
#------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, whatever their
# dates. Each stamp holds the hashes of the inputs and is rewritten only when
# they differ from the last run. The hashes go to a file of this shell's own,
# since two sign-off lanes can check one stamp at once
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
endef

# Every step runs, and the closing line counts the steps that failed. Each
# step's line also goes to the file of the third argument, where one is given
run_steps = passed=0; failed=0; \
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step $(2); then \
	    passed=$$((passed + 1)); echo "PASS  $$step" | tee -a $(3); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step" | tee -a $(3); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(3); \
	test $$failed -eq 0

# Two such step lists side by side, each with its own variables (cores and
# threads) and its log build/NAME.log, then each lane's step lines. The
# arguments are the two names, step lists and variable sets
run_lanes = mkdir -p build; rm -f build/$(1).steps build/$(4).steps; \
	($(call run_steps,$(2),$(3),build/$(1).steps)) > build/$(1).log 2>&1 & first=$$!; \
	($(call run_steps,$(5),$(6),build/$(4).steps)) > build/$(4).log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	echo "$(1) (build/$(1).log):"; cat build/$(1).steps; \
	echo "$(4) (build/$(4).log):"; cat build/$(4).steps; \
	test $$first_status -eq 0 -a $$second_status -eq 0

.PHONY: FORCE
FORCE:

# A stage that fails after writing its database must not leave it as done
.DELETE_ON_ERROR:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

.PHONY: synth
synth: $(BUILD)/synth.v $(BUILD)/synth_report.txt

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(FLOW_SDC),$(BPS_PHASES) $(DONT_USE_CELLS) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/orfs/results/asap7/eq_engine/base/1_2_yosys.v $@

$(BUILD)/synth_report.txt: $(BUILD)/synth.v flow/synth_report.tcl flow/common.tcl flow/settings.tcl
	$(OPENROAD) -log $(BUILD)/synth_report.log flow/synth_report.tcl

#------------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
#------------------------------------------------------------------------------

.PHONY: floorplan scan pdn
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb

$(BUILD)/floorplan.stamp: FORCE | $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan.stamp: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_TCL))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/pdn.stamp: FORCE | $(BUILD)/scan.odb
	$(call stamp,$(BUILD)/scan.odb flow/pdn.tcl $(FLOW_TCL))

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

#------------------------------------------------------------------------------
# Placement, scan stitching and repair
#------------------------------------------------------------------------------

.PHONY: place repair
place:  $(BUILD)/place.odb
repair: $(BUILD)/repair.odb

$(BUILD)/place.stamp: FORCE | $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/repair.stamp: FORCE | $(BUILD)/place.odb
	$(call stamp,$(BUILD)/place.odb flow/repair.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/repair.odb: $(BUILD)/repair.stamp
	$(OPENROAD) -log $(BUILD)/repair.log flow/repair.tcl

#------------------------------------------------------------------------------
# Clock tree, routing and finishing
#------------------------------------------------------------------------------

.PHONY: cts grt route closure finish gds
cts:     $(BUILD)/cts.odb
grt:     $(BUILD)/grt.odb
route:   $(BUILD)/route.odb
closure: $(BUILD)/closure.odb
finish:  $(BUILD)/final.odb
gds:     $(BUILD)/final.gds

$(BUILD)/cts.stamp: FORCE | $(BUILD)/repair.odb
	$(call stamp,$(BUILD)/repair.odb flow/cts.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

$(BUILD)/grt.stamp: FORCE | $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb flow/grt.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(OPENROAD) -log $(BUILD)/grt.log flow/grt.tcl

$(BUILD)/route.stamp: FORCE | $(BUILD)/grt.odb
	$(call stamp,$(BUILD)/grt.odb flow/route.tcl $(FLOW_TCL))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	taskset -c $(ROUTE_CPUS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/route.log flow/route.tcl

# Setup repair by Vt swap on extracted parasitics, which leaves the wiring
$(BUILD)/closure.stamp: FORCE | $(BUILD)/route.odb
	$(call stamp,$(BUILD)/route.odb flow/closure.tcl flow/post_route.tcl flow/extract.tcl $(FLOW_TCL) $(FLOW_SDC))

# The stage routes the nets that its repair touched, so it runs at the
# router's fixed thread count
$(BUILD)/closure.odb: $(BUILD)/closure.stamp
	taskset -c $(ROUTE_CPUS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/closure.log flow/closure.tcl

$(BUILD)/final.stamp: FORCE | $(BUILD)/closure.odb
	$(call stamp,$(BUILD)/closure.odb flow/finish.tcl $(FLOW_TCL) $(FLOW_SDC))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl

# The platform's streaming script reads the DEF from the flow's results
# folder, against which its layer map and LEF paths are resolved
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/eq_engine/base

$(BUILD)/final.gds: $(BUILD)/final.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Floorplan and scan check
#------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The check must reach its verdict and fail on each faulty copy of the placed
# database. The keep-out faults belong to check-halo, and those of the
# functional ECO's edits to feco-edits-fault
check-floorplan-fault: $(BUILD)/place.odb
	@for fault in $(filter-out tests/faults/own_% tests/faults/keepout_% tests/faults/feco_%,$(wildcard tests/faults/*.tcl)); do \
	  if FAULT=$$fault $(OPENROAD) -log $(BUILD)/check_fault.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "FAIL: the check passed with $$fault"; exit 1; \
	  elif ! grep -q '^CHECK FAILED: [0-9]' $(BUILD)/check_fault.log; then \
	    echo "FAIL: the check did not run with $$fault"; tail -3 $(BUILD)/check_fault.log; exit 1; \
	  else \
	    echo "PASS: the check failed with $$fault"; \
	    grep '^FAIL' $(BUILD)/check_fault.log | head -5; \
	  fi; \
	done

# No cell inside a macro halo, on the legal placement. Global placement
# leaves cells in the halos, so the floorplan check above cannot hold this
.PHONY: check-halo check-halo-fault
check-halo: $(BUILD)/repair.odb
	CHECK=keepout $(OPENROAD) -log $(BUILD)/check_halo.log scripts/check_floorplan.tcl

check-halo-fault: $(BUILD)/repair.odb
	@fault=tests/faults/keepout_cell_in_halo.tcl; \
	if CHECK=keepout FAULT=$$fault $(OPENROAD) -log $(BUILD)/check_halo_fault.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "FAIL: the check passed with $$fault"; exit 1; \
	elif ! grep -q '^FAIL  halo_keepout' $(BUILD)/check_halo_fault.log; then \
	  echo "FAIL: halo_keepout did not fail with $$fault"; tail -3 $(BUILD)/check_halo_fault.log; exit 1; \
	else \
	  echo "PASS: the check failed with $$fault"; \
	  grep '^FAIL' $(BUILD)/check_halo_fault.log; \
	fi

#------------------------------------------------------------------------------
# Scan shift simulation
#------------------------------------------------------------------------------

SCAN_SIM = taskset -c $(CPUS) $(PYTHON) scripts/scan_shift_sim.py --jobs $(THREADS)

# Arguments: the targets' suffix, the level's build folder, whose final.v is
# simulated, and its chain list. The simulation must fail on a chain, not on
# its setup, with each fault
define scan_sim_rules
.PHONY: scan-sim$(1) scan-sim$(1)-fault
scan-sim$(1): $(2)/final.odb
	$$(SCAN_SIM) $(2)/final.v $(3) $(2)/scan_sim

scan-sim$(1)-fault: $(2)/final.odb
	@for fault in tests/faults/scan_*.py; do \
	  name=$$$$(basename $$$$fault .py); \
	  $$(SCAN_SIM) --fault $$$$fault $(2)/final.v $(3) $(2)/$$$$name \
	    > $(2)/$$$$name.log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -eq 1 ]; then \
	    echo "PASS: the simulation failed with $$$$fault"; \
	    grep '^Fault\|^FAIL\|^      trace' $(2)/$$$$name.log; \
	  else \
	    echo "FAIL: the simulation ended with status $$$$status with $$$$fault"; \
	    tail -5 $(2)/$$$$name.log; exit 1; \
	  fi; \
	done
endef

$(eval $(call scan_sim_rules,,$(BUILD),$(BUILD)/scan_chains.txt))

#------------------------------------------------------------------------------
# Four-state reset simulation
#------------------------------------------------------------------------------

RESET_X = $(BUILD)/reset_x

.PHONY: reset-x reset-x-fault
reset-x:
	CPUS=$(CPUS) scripts/reset_x_sim.sh $(RESET_X)/good

# The check must report unknown outputs on a copy without the quadrant reset
reset-x-fault:
	rm -rf $(RESET_X)/fault
	mkdir -p $(RESET_X)/fault
	cp -r rtl $(RESET_X)/fault/
	patch -s -p1 -d $(RESET_X)/fault < tests/faults/reset_x_no_clear.patch
	@CPUS=$(CPUS) scripts/reset_x_sim.sh $(RESET_X)/fault $(RESET_X)/fault/rtl; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^VIOLATION.*out_data' $(RESET_X)/fault/sim.log; then \
	  echo "PASS: the check failed with tests/faults/reset_x_no_clear.patch"; \
	else \
	  echo "FAIL: the check returned $$status with tests/faults/reset_x_no_clear.patch"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

SIGNOFF = signoff run signoff/eq_engine.toml -j $(THREADS)

.PHONY: test model-test function early
model-test:
	$(PYTHON) model/test_model.py

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early

# Two surviving mutants are proved equivalent to the RTL, and each proof
# fails once moved onto a bit that matters
.PHONY: formal-mutants formal-mutants-fault
formal-mutants:
	cd tests/formal && for proof in select_unwrap rotator_clamp; do \
	  sby -f -d $(CURDIR)/build/formal/$$proof $$proof.sby || exit 1; done

formal-mutants-fault:
	@mkdir -p build/formal/fault; for proof in select_unwrap rotator_clamp; do \
	  sed -f tests/faults/formal_live_bit.sed tests/formal/$$proof.sby | sed 's#^\.\./\.\./rtl/#$(CURDIR)/rtl/#' > build/formal/fault/$$proof.sby; \
	  if (cd build/formal/fault && sby -f -d $(CURDIR)/build/formal/fault/$$proof $$proof.sby) >/dev/null; then \
	    echo "FAIL: $$proof passed with tests/faults/formal_live_bit.sed"; exit 1; fi; done; \
	echo "PASS: every mutant proof failed with tests/faults/formal_live_bit.sed"

TEST_CHECK_STEPS = model-test function function-feco early-feco early-eco formal-mutants formal-mutants-fault \
                   reset-x reset-x-fault rotator-pair rotator-pair-fault
TEST_FLOW_STEPS  = early check-floorplan check-floorplan-fault
TEST_STEPS       = $(TEST_CHECK_STEPS) $(TEST_FLOW_STEPS)

# With TEST_LANES = 2, the checks of the sources run beside the flow's
# stages, each on cores of its own
TEST_LANES ?= 1
CHECK_LANE ?= CPUS=8-14 THREADS=7
FLOW_LANE  ?= CPUS=0-7 THREADS=8

ifeq ($(TEST_LANES),1)
test:
	@$(call run_steps,$(TEST_STEPS))
else
test:
	@$(call run_lanes,test_flow,$(TEST_FLOW_STEPS),$(FLOW_LANE),test_checks,$(TEST_CHECK_STEPS),$(CHECK_LANE))
endif

#------------------------------------------------------------------------------
# Rotator pair test
#------------------------------------------------------------------------------

# The paired rotators against release 1.1's one-phase rotator for every phase
# count, each polarization's input swept through all its values
ROTATOR_PAIR        = build/rotator_pair
ROTATOR_PAIR_PHASES = 12 13 14 15 16 17 18 19 20 21 22 23 24
ROTATOR_PAIR_FAULT  = tests/faults/rotator_pair_rounding.sed
ROTATOR_PAIR_RUN    = CPUS=$(CPUS) JOBS=$(THREADS) tests/rotator_pair/rotator_pair.sh

.PHONY: rotator-pair rotator-pair-fault
rotator-pair:
	$(ROTATOR_PAIR_RUN) rtl $(ROTATOR_PAIR)/good $(ROTATOR_PAIR_PHASES)

# The test must reach its verdict and fail on a copy of the rotator with one
# rounding constant changed by one
rotator-pair-fault:
	rm -rf $(ROTATOR_PAIR)/fault
	mkdir -p $(ROTATOR_PAIR)/fault/rtl
	cp rtl/eq_phase_pkg.sv $(ROTATOR_PAIR)/fault/rtl/
	sed -f $(ROTATOR_PAIR_FAULT) rtl/eq_bps_rotator.sv > $(ROTATOR_PAIR)/fault/rtl/eq_bps_rotator.sv
	@if cmp -s rtl/eq_bps_rotator.sv $(ROTATOR_PAIR)/fault/rtl/eq_bps_rotator.sv; then \
	  echo "FAIL: $(ROTATOR_PAIR_FAULT) changed nothing"; exit 1; \
	fi
	@$(ROTATOR_PAIR_RUN) $(ROTATOR_PAIR)/fault/rtl $(ROTATOR_PAIR)/fault $(BPS_PHASES) > $(ROTATOR_PAIR)/fault/test.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL: the pair test passed with $(ROTATOR_PAIR_FAULT)"; exit 1; \
	elif grep -q '^FAIL  rotator_pair  PHASES $(BPS_PHASES) .* mismatches [1-9]' $(ROTATOR_PAIR)/fault/test.log; then \
	  echo "PASS: the pair test failed with $(ROTATOR_PAIR_FAULT)"; \
	  grep '^MISMATCH\|^FAIL  rotator_pair  PHASES' $(ROTATOR_PAIR)/fault/test.log | head -4; \
	else \
	  echo "FAIL: the pair test did not reach its verdict with $(ROTATOR_PAIR_FAULT)"; \
	  tail -3 $(ROTATOR_PAIR)/fault/test.log; exit 1; \
	fi

#------------------------------------------------------------------------------
# Own checks of the routed database
#------------------------------------------------------------------------------

# The loop figure comes from the report of the last whole sign-off run, and
# the clock figures from its slow-corner parasitics
export SIGNOFF_REPORT ?= build/signoff/eq_engine/report.json
export SPEF           ?= build/signoff/eq_engine/parasitics/SS.spef

.PHONY: own-checks own-checks-fault
own-checks: $(BUILD)/final.odb
	$(OPENROAD) -log $(BUILD)/own_checks.log scripts/own_checks.tcl

# Each fault must fail its own check and leave every other check as it is on
# the clean database. A check that already fails there cannot show its fault.
# The faults add nets that no extraction holds, so the clean and the faulty
# runs both time with placement estimates
own-checks-fault: export SPEF =
own-checks-fault: $(BUILD)/final.odb
	@RESULTS=$(BUILD)/own_checks_estimate.tsv $(OPENROAD) -log $(BUILD)/own_checks_estimate.log scripts/own_checks.tcl > /dev/null 2>&1; \
	cut -f 1,2 $(BUILD)/own_checks_estimate.tsv > $(BUILD)/own_checks.clean; \
	missed=0; \
	for fault in tests/faults/own_*.tcl; do \
	  key=$$(basename $$fault .tcl); key=$${key#own_}; \
	  rm -f $(BUILD)/own_checks_fault.tsv; \
	  if FAULT=$$fault $(OPENROAD) -log $(BUILD)/own_checks_fault.log scripts/own_checks.tcl > /dev/null 2>&1; then \
	    echo "FAIL: the checks passed with $$fault"; missed=$$((missed + 1)); continue; \
	  fi; \
	  touch $(BUILD)/own_checks_fault.tsv; \
	  changed=$$(cut -f 1,2 $(BUILD)/own_checks_fault.tsv | diff $(BUILD)/own_checks.clean - | grep '^>'); \
	  if ! grep -qx "PASS	$$key" $(BUILD)/own_checks.clean; then \
	    echo "FAIL: $$key does not pass on the clean database, so $$fault shows nothing"; missed=$$((missed + 1)); \
	  elif [ "$$changed" = "> FAIL	$$key" ]; then \
	    echo "PASS: $$fault fails $$key alone"; grep "^FAIL	$$key	" $(BUILD)/own_checks_fault.tsv; \
	  else \
	    echo "FAIL: $$fault changed"; echo "$$changed"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0

#------------------------------------------------------------------------------
# Stage power on the workload
#------------------------------------------------------------------------------

# A report on a stage database that is already built (cts, grt or final),
# which it never builds itself: make stage-power STAGE=cts. The workload
# bench runs on the stage's netlist, and its trace gives the activity
STAGE        ?= cts
POWER_CPUS   ?= 0-2
POWER_JOBS   ?= 3
POWER_FOLDER  = $(BUILD)/power/$(STAGE)
POWER_TCL     = taskset -c $(POWER_CPUS) openroad -exit -no_init -threads $(POWER_JOBS)
POWER_ENV     = STAGE=$(STAGE) POWER_FOLDER=$(POWER_FOLDER)

.PHONY: stage-power stage-power-fault
stage-power:
	@test -f $(BUILD)/$(STAGE).odb || { echo "FAIL  stage_power  no $(BUILD)/$(STAGE).odb"; exit 1; }
	mkdir -p $(POWER_FOLDER)
	POWER_STEP=netlist $(POWER_ENV) /usr/bin/time -f '%e s %M kB' -o $(POWER_FOLDER)/netlist.time \
	  $(POWER_TCL) -log $(POWER_FOLDER)/netlist.log flow/stage_power.tcl
	CPUS=$(POWER_CPUS) JOBS=$(POWER_JOBS) scripts/power_trace_sim.sh $(POWER_FOLDER)/$(STAGE).v $(POWER_FOLDER)
	POWER_STEP=power POWER_TRACE=$(POWER_FOLDER)/trace.vcd POWER_REPORT=$(BUILD)/power_$(STAGE).rpt $(POWER_ENV) \
	  /usr/bin/time -f '%e s %M kB' -o $(POWER_FOLDER)/power.time \
	  $(POWER_TCL) -log $(POWER_FOLDER)/power.log flow/stage_power.tcl
	@echo "netlist  $$(cat $(POWER_FOLDER)/netlist.time), power $$(cat $(POWER_FOLDER)/power.time)"

# The report must fail on the stage's trace with one unit's cells left out
stage-power-fault:
	@test -f $(POWER_FOLDER)/trace.vcd || { echo "FAIL  no $(POWER_FOLDER)/trace.vcd, run make stage-power first"; exit 1; }
	sed -f tests/faults/power_dropped_unit.sed $(POWER_FOLDER)/trace.vcd > $(POWER_FOLDER)/fault.vcd
	@if POWER_STEP=power POWER_TRACE=$(POWER_FOLDER)/fault.vcd POWER_REPORT=$(POWER_FOLDER)/fault.rpt $(POWER_ENV) \
	    $(POWER_TCL) -log $(POWER_FOLDER)/fault.log flow/stage_power.tcl > /dev/null 2>&1; then \
	  echo "FAIL: the report passed with tests/faults/power_dropped_unit.sed"; exit 1; \
	elif grep -q '^Verdict *FAIL' $(POWER_FOLDER)/fault.rpt; then \
	  echo "PASS: the report failed with tests/faults/power_dropped_unit.sed"; \
	  grep '^Annotated' $(POWER_FOLDER)/fault.rpt; \
	else \
	  echo "FAIL: the report stopped before its verdict with tests/faults/power_dropped_unit.sed"; \
	  tail -3 $(POWER_FOLDER)/fault.log; exit 1; \
	fi
	rm -f $(POWER_FOLDER)/fault.vcd

#------------------------------------------------------------------------------
# Placement picture by unit
#------------------------------------------------------------------------------

# Standard cells of a placed stage coloured by unit, with the SRAMs outlined:
# make unit-picture STAGE=final. UNITS replaces the list of units, and every
# cell must fall in one of them
UNIT_DATABASE ?= $(BUILD)/$(STAGE).odb
UNIT_PICTURE  ?= $(BUILD)/$(STAGE)_units.png

.PHONY: unit-picture
unit-picture:
	taskset -c $(CPUS) openroad -python -no_init -no_splash scripts/unit_picture.py $(UNIT_DATABASE) $(UNIT_PICTURE) $(UNITS)

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The whole sign-off run on the final layout in both modes, then the
# project's own checks of what the command does not measure. The views come
# first, since each sign-off run compares the committed views with them
SIGNOFF_BASE_STEPS = views signoff-run reset-x reset-x-fault scan-sim scan-sim-fault own-checks own-checks-fault \
                     check-halo check-halo-fault scan-enable scan-enable-fault clock-groups views-fault
SIGNOFF_FECO_STEPS = feco-gds views-feco signoff-feco-run own-checks-feco power-frozen-feco power-frozen-feco-fault \
                     scan-sim-feco scan-sim-feco-fault scan-enable-feco scan-enable-feco-fault feco-edits feco-edits-fault
SIGNOFF_ECO_STEPS  = eco-gds views-eco signoff-eco-run own-checks-eco power-frozen power-frozen-fault \
                     scan-sim-eco scan-sim-eco-fault scan-enable-eco scan-enable-eco-fault
SIGNOFF_STEPS      = $(SIGNOFF_BASE_STEPS) $(SIGNOFF_FECO_STEPS) $(SIGNOFF_ECO_STEPS)

# With SIGNOFF_LANES = 2, the base's steps run beside those of the two ECO
# levels once the base's GDS is built, each lane on cores of its own. The
# ECO revision is built on the functional ECO, so the second lane takes the
# functional ECO first. Both ECO stages route, so that lane keeps the
# router's fixed thread count
SIGNOFF_LANES ?= 1
BASE_LANE     ?= CPUS=0-6 THREADS=7
ECO_LANE      ?= CPUS=7-14 THREADS=8 ROUTE_CPUS=7-14

.PHONY: signoff signoff-run
signoff-run: $(BUILD)/final.gds
	$(SIGNOFF) --out build/signoff/eq_engine

# The ECO revision on the functional ECO, signed off on its own
signoff-eco-run: build/eq_engine_eco/final.gds
	signoff run signoff/eq_engine_eco.toml -j $(THREADS) --out build/signoff/eq_engine_eco

# The own checks on the ECO revision's database, with the parasitics and
# report of its own sign-off run. Its hold buffers are those of every
# level below it too, so hold_buffer_share holds their sum
.PHONY: own-checks-eco
own-checks-eco: build/eq_engine_eco/final.odb
	ODB=build/eq_engine_eco/final.odb RESULTS=build/eq_engine_eco/own_checks.tsv \
	SPEF=build/signoff/eq_engine_eco/parasitics/SS.spef SIGNOFF_REPORT=build/signoff/eq_engine_eco/report.json \
	  $(OPENROAD) -log build/eq_engine_eco/own_checks.log scripts/own_checks.tcl

# Every power shape on M1 to M7 of the ECO revision matches the base's, and
# the comparison fails on a copy with one strap moved
.PHONY: power-frozen power-frozen-fault
power-frozen: build/eq_engine_eco/final.odb
	$(OPENROAD) -log build/eq_engine_eco/power_frozen.log scripts/check_power_frozen.tcl

power-frozen-fault: build/eq_engine_eco/final.odb
	@if FAULT=tests/faults/power_moved_strap.tcl $(OPENROAD) -log build/eq_engine_eco/power_frozen_fault.log \
	    scripts/check_power_frozen.tcl > /dev/null 2>&1; then \
	  echo "FAIL: the check passed with tests/faults/power_moved_strap.tcl"; exit 1; \
	else \
	  echo "PASS: the check failed with tests/faults/power_moved_strap.tcl"; \
	  grep '^FAIL' build/eq_engine_eco/power_frozen_fault.log | head -3; \
	fi

ifeq ($(SIGNOFF_LANES),1)
signoff:
	@$(call run_steps,$(SIGNOFF_STEPS))
else
signoff: gds
	@$(call run_lanes,signoff_base,$(SIGNOFF_BASE_STEPS),$(BASE_LANE),signoff_eco,$(SIGNOFF_FECO_STEPS) $(SIGNOFF_ECO_STEPS),$(ECO_LANE))
endif

#------------------------------------------------------------------------------
# ECO levels and hand-off views
#------------------------------------------------------------------------------

# The ECO revision starts from the functional ECO, so the copy's folder is
# set ahead of it, and the functional ECO's views follow the view rules
include flow/feco_src.mk
include flow/touchup.mk
include flow/eco.mk
include flow/views.mk
include flow/scan_enable.mk
include flow/clock_groups.mk
include flow/feco.mk
include flow/feco_check.mk
