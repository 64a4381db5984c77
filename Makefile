#==============================================================================
# Makefile
# Implementation flow of the equalizer engine
#==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
BPS_PHASES ?= 12
CPUS       ?= 0-3
THREADS    ?= 4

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

FLOW_TCL = flow/settings.tcl flow/common.tcl flow/report.tcl
FLOW_SDC = flow/flow.sdc constraints/func.sdc

#------------------------------------------------------------------------------
# Stage stamps
#------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, whatever their
# dates. Each stamp holds the hashes of the inputs and is rewritten only when
# they differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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
# Floorplan and scan check
#------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(BUILD)/repair.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on each faulty copy of the placed database
check-floorplan-fault: $(BUILD)/repair.odb
	@for fault in tests/faults/*.tcl; do \
	  if FAULT=$$fault $(OPENROAD) -log $(BUILD)/check_fault.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "FAIL: the check passed with $$fault"; exit 1; \
	  else \
	    echo "PASS: the check failed with $$fault"; \
	    grep '^FAIL' $(BUILD)/check_fault.log | head -5; \
	  fi; \
	done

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

# Every step runs, and the closing line counts the steps that failed
TEST_STEPS = model-test function repair early check-floorplan check-floorplan-fault
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS  $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
