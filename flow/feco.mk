#==============================================================================
# feco.mk
# Functional ECO on the routed base
#==============================================================================

# The functional ECO starts from the base's hand-off database, so the base's
# own folder is fixed here, before any target changes BUILD
FECO_BUILD   ?= build/eq_engine_feco
FECO_BASE    := $(BUILD)/final.odb
FECO_CHAINS  := $(BUILD)/scan_chains.txt
FECO_SIGNOFF  = build/signoff/eq_engine_feco
FECO_TCL      = flow/feco.tcl flow/feco_spef.py flow/post_route.tcl flow/held_wiring.tcl flow/extract.tcl

.PHONY: feco feco-synth feco-gds
feco:       $(FECO_BUILD)/final.odb
feco-synth: $(FECO_BUILD)/synth.v
feco-gds:   $(FECO_BUILD)/final.gds

#------------------------------------------------------------------------------
# Synthesis of the patched RTL
#------------------------------------------------------------------------------

# The base's synthesis on the patched copy of the RTL, in a flow folder of
# its own. equiv compares the ECO's netlist with this one
FECO_RTL_FILES = $(addprefix $(FECO_SRC)/,$(RTL_FILES))
FECO_ORFS      = $(ORFS) WORK_HOME=$(FECO_BUILD)/orfs RTL_FILES="$(FECO_RTL_FILES)"

$(FECO_BUILD)/synth.stamp: FORCE | $(FECO_SRC)/done
	$(call stamp,$(FECO_RTL_FILES) flow/config.mk $(FLOW_SDC),$(BPS_PHASES) $(DONT_USE_CELLS) $(FECO_RTL_FILES))

$(FECO_BUILD)/synth.v: $(FECO_BUILD)/synth.stamp
	$(FECO_ORFS) clean_synth
	$(FECO_ORFS) synth
	cp $(FECO_BUILD)/orfs/results/asap7/eq_engine/base/1_2_yosys.v $@

#------------------------------------------------------------------------------
# Changed logic alone
#------------------------------------------------------------------------------

FECO_DELTA_SOURCE = eco/quality_read_delta.sv

$(FECO_BUILD)/delta.stamp: FORCE
	$(call stamp,$(FECO_DELTA_SOURCE) flow/feco_delta.tcl,$(BPS_PHASES))

$(FECO_BUILD)/delta.v: $(FECO_BUILD)/delta.stamp
	DELTA_SOURCE=$(FECO_DELTA_SOURCE) DELTA_NETLIST=$@ FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	  taskset -c $(CPUS) yosys -q -l $(FECO_BUILD)/delta.log -c flow/feco_delta.tcl

#------------------------------------------------------------------------------
# ECO stage and stream
#------------------------------------------------------------------------------

# New registers take their names from the patched netlist
$(FECO_BUILD)/feco.stamp: FORCE | $(FECO_BASE) $(FECO_BUILD)/delta.v $(FECO_BUILD)/synth.v
	$(call stamp,$(FECO_BASE) $(FECO_CHAINS) $(FECO_BUILD)/delta.v $(FECO_BUILD)/synth.v $(FECO_TCL) $(FLOW_TCL) $(FLOW_SDC))

# The stage ends in the detailed router, so it runs at the routing stages'
# fixed thread count, as the ECO revision does
$(FECO_BUILD)/routed.odb: $(FECO_BUILD)/feco.stamp
	BUILD=$(FECO_BUILD) FECO_BASE=$(FECO_BASE) FECO_CHAINS=$(FECO_CHAINS) FECO_DELTA=$(FECO_BUILD)/delta.v \
	FECO_SYNTH=$(FECO_BUILD)/synth.v \
	  $(ECO_OPENROAD) -log $(FECO_BUILD)/feco.log flow/feco.tcl

# The routed touch-up at the base's limits. Its Vt swaps join the stage's
# list of edits
$(eval $(call touchup_rules,$(FECO_BUILD),func shift,110,$(FECO_BUILD)/feco_edits.tsv,routed))

# Streamed from the results folder of the copy's synthesis, as the ECO
# revision is from its own
FECO_RESULTS = $(FECO_BUILD)/orfs/results/asap7/eq_engine/base

$(FECO_BUILD)/final.gds: $(FECO_BUILD)/final.odb
	mkdir -p $(FECO_RESULTS) $(FECO_BUILD)/orfs/logs/asap7/eq_engine/base
	cp $(FECO_BUILD)/final.def $(FECO_RESULTS)/6_final.def
	rm -f $(FECO_RESULTS)/6_final.gds $(FECO_RESULTS)/6_1_merged.gds
	$(ORFS) WORK_HOME=$(FECO_BUILD)/orfs do-gds
	cp $(FECO_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Sign-off and own checks
#------------------------------------------------------------------------------

.PHONY: signoff-feco-run own-checks-feco power-frozen-feco power-frozen-feco-fault
.PHONY: function-feco early-feco early-eco

# Its design is the patched copy, whose synthesized netlist is the
# reference of equiv
signoff-feco-run: $(FECO_BUILD)/final.gds $(FECO_BUILD)/synth.v
	signoff run signoff/eq_engine_feco.toml -j $(THREADS) --out $(FECO_SIGNOFF)

own-checks-feco: $(FECO_BUILD)/final.odb
	ODB=$(FECO_BUILD)/final.odb RESULTS=$(FECO_BUILD)/own_checks.tsv \
	SPEF=$(FECO_SIGNOFF)/parasitics/SS.spef SIGNOFF_REPORT=$(FECO_SIGNOFF)/report.json \
	  $(OPENROAD) -log $(FECO_BUILD)/own_checks.log scripts/own_checks.tcl

# The ECO revision's design is the patched copy too
signoff-eco-run: $(FECO_SRC)/done

# The new flops join the chains, so the shift runs through the stage's own
# chain list
$(eval $(call scan_sim_rules,-feco,$(FECO_BUILD),$(FECO_BUILD)/scan_chains.txt))

power-frozen-feco: $(FECO_BUILD)/final.odb
	POWER_BASE=$(FECO_BASE) POWER_ECO=$(FECO_BUILD)/final.odb \
	  $(OPENROAD) -log $(FECO_BUILD)/power_frozen.log scripts/check_power_frozen.tcl

power-frozen-feco-fault: $(FECO_BUILD)/final.odb
	@if POWER_BASE=$(FECO_BASE) POWER_ECO=$(FECO_BUILD)/final.odb FAULT=tests/faults/power_moved_strap.tcl \
	    $(OPENROAD) -log $(FECO_BUILD)/power_frozen_fault.log scripts/check_power_frozen.tcl > /dev/null 2>&1; then \
	  echo "FAIL: the check passed with tests/faults/power_moved_strap.tcl"; exit 1; \
	elif grep -q '^FAIL' $(FECO_BUILD)/power_frozen_fault.log; then \
	  echo "PASS: the check failed with tests/faults/power_moved_strap.tcl"; \
	  grep '^FAIL' $(FECO_BUILD)/power_frozen_fault.log | head -3; \
	else \
	  echo "FAIL: the check stopped before its verdict with tests/faults/power_moved_strap.tcl"; \
	  tail -3 $(FECO_BUILD)/power_frozen_fault.log; exit 1; \
	fi

#------------------------------------------------------------------------------
# Checks in CI
#------------------------------------------------------------------------------

# The patched copy's bench, coverage and mutants
function-feco: $(FECO_SRC)/done
	signoff run signoff/eq_engine_feco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function-feco

# CI places neither ECO level, so their constraints are held on the patched
# RTL's synthesized netlist, which has the scan ports of the RTL. No taps
# are judged there
early-feco: $(FECO_BUILD)/synth.v
	signoff run signoff/eq_engine_feco.toml -j $(THREADS) --early $(FECO_BUILD)/synth.v --out build/signoff/early-feco

early-eco: $(FECO_BUILD)/synth.v
	signoff run signoff/eq_engine_eco.toml -j $(THREADS) --early $(FECO_BUILD)/synth.v --out build/signoff/early-eco

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------

FECO_FOLDER = $(FECO_BUILD)/views

$(eval $(call revision_views,eq_engine_feco,$(FECO_BUILD)/final.odb,$(FECO_BUILD)/final.gds,$(FECO_FOLDER),))

.PHONY: views-feco views-feco-copy
views-feco: $(call revision_files,eq_engine_feco,$(FECO_FOLDER))

views-feco-copy: views-feco
	mkdir -p views/eq_engine_feco
	cp $(call revision_files,eq_engine_feco,$(FECO_FOLDER)) views/eq_engine_feco/
