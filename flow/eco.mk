#==============================================================================
# eco.mk
# ECO revision on the functional ECO
#==============================================================================

# The ECO starts from the functional ECO's hand-off database, so that both
# delivered revisions carry the function
ECO_BUILD   ?= build/eq_engine_eco
ECO_BASE    := $(FECO_BUILD)/final.odb
ECO_SDC      = constraints/eco_func.sdc constraints/eco_shift.sdc constraints/eco_scan_enable.sdc constraints/scan_enable.sdc
ECO_TCL      = flow/eco.tcl flow/post_route.tcl flow/held_wiring.tcl flow/extract.tcl scripts/scan_enable_tree.tcl

.PHONY: eco eco-gds
eco:     $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/eco.stamp: FORCE | $(ECO_BASE)
	$(call stamp,$(ECO_BASE) $(ECO_TCL) $(FLOW_TCL) $(FLOW_SDC) $(ECO_SDC))

# The ECO ends in the detailed router, whose result depends on the thread
# count, so it runs at the routing stages' fixed count
ECO_OPENROAD = taskset -c $(ROUTE_CPUS) openroad -exit -no_init -threads $(ROUTE_THREADS)

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/eco.stamp
	BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD) -log $(ECO_BUILD)/eco.log flow/eco.tcl

# Transition and hold repaired once more on the routed revision's own
# parasitics, with only the changed cells' nets routed again
REPAIR_TCL   = flow/routed_repair.tcl flow/routed_figures.tcl flow/post_route.tcl flow/held_wiring.tcl

$(ECO_BUILD)/repaired.stamp: FORCE | $(ECO_BUILD)/routed.odb
	$(call stamp,$(ECO_BASE) $(ECO_BUILD)/routed.odb $(ECO_BUILD)/routed.spef $(REPAIR_TCL) $(FLOW_TCL) $(FLOW_SDC) $(ECO_SDC))

$(ECO_BUILD)/repaired.odb: $(ECO_BUILD)/repaired.stamp
	BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD) -log $(ECO_BUILD)/repaired.log flow/routed_repair.tcl

# The routed touch-up at the revision's own limit of 80 ps on data nets
$(eval $(call touchup_rules,$(ECO_BUILD),eco_func eco_shift,80,,repaired))

# Streamed as the base is, from the ECO's own results folder. The later
# WORK_HOME on the command line takes the place of the base's, and the
# streaming step writes its log into a folder that only synthesis makes
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/eq_engine/base

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/orfs/logs/asap7/eq_engine/base
	cp $(ECO_BUILD)/final.def $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS) WORK_HOME=$(ECO_BUILD)/orfs do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

# The ECO stitches no chain, and its hold buffers on chain nets are traced
# through, so the shift runs through the functional ECO's chain list
$(eval $(call scan_sim_rules,-eco,$(ECO_BUILD),$(FECO_BUILD)/scan_chains.txt))
