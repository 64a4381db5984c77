#==============================================================================
# scan_enable.mk
# Scan enable timing on the routed netlist of each level
#==============================================================================

# ASAP7 has one extraction set, so the slow-corner SPEF of a level's sign-off
# run serves the fast corner too. A session that hangs counts as a failure
SCAN_ENABLE_STA = taskset -c $(CPUS) timeout 1800 sta -no_splash -no_init -threads $(THREADS) -exit

# Each fault is FILE:CORNER:LINE, an SDC read after the level's own, the
# corner it runs at, and a pattern of the report line on which it must fail
SCAN_ENABLE_LATE = tests/faults/scan_enable_late.sdc:FF:FAIL:.worst.setup.slack
SCAN_ENABLE_EDGE = tests/faults/scan_enable_slow_edge.sdc:SS:FAIL:.slew

#------------------------------------------------------------------------------
# Rules of one level
#------------------------------------------------------------------------------

# Arguments: the targets' suffix, the level's build folder, whose final.v is
# read, the SPEF, the constraints, and the faults. Both corners run, and the check fails when
# either does; with a fault, the check must fail on the line that the fault
# names
define scan_enable_rules
.PHONY: scan-enable$(1) scan-enable$(1)-fault
scan-enable$(1): $(2)/final.odb $(3) $(4)
	@mkdir -p $(2)/scan_enable; failed=0; \
	for corner in SS FF; do \
	  LIBERTY_CORNER=$$$$corner SCAN_ENABLE_FOLDER=$(2)/scan_enable SCAN_ENABLE_SDC=$(4) NETLIST=$(2)/final.v SPEF=$(3) \
	    $$(SCAN_ENABLE_STA) scripts/scan_enable_timing.tcl > $(2)/scan_enable/scan_enable_$$$$corner.log 2>&1 \
	    || failed=$$$$((failed + 1)); \
	  cat $(2)/scan_enable/scan_enable_$$$$corner.rpt 2>/dev/null \
	    || { echo "FAIL: no report at $$$$corner"; tail -5 $(2)/scan_enable/scan_enable_$$$$corner.log; failed=$$$$((failed + 1)); }; \
	done; \
	test $$$$failed -eq 0

scan-enable$(1)-fault: $(2)/final.odb $(3) $(4)
	@failed=0; \
	for fault in $(5); do \
	  file=$$$${fault%%:*}; rest=$$$${fault#*:}; corner=$$$${rest%%:*}; line=$$$${rest#*:}; \
	  folder=$(2)/scan_enable/fault/$$$$(basename $$$$file .sdc); mkdir -p $$$$folder; \
	  printf 'source %s\nsource %s\n' $(4) $$$$file > $$$$folder/scan_enable.sdc; \
	  LIBERTY_CORNER=$$$$corner SCAN_ENABLE_FOLDER=$$$$folder SCAN_ENABLE_SDC=$$$$folder/scan_enable.sdc \
	    NETLIST=$(2)/final.v SPEF=$(3) $$(SCAN_ENABLE_STA) scripts/scan_enable_timing.tcl \
	    > $$$$folder/scan_enable_$$$$corner.log 2>&1; \
	  status=$$$$?; report=$$$$folder/scan_enable_$$$$corner.rpt; \
	  if [ $$$$status -eq 1 ] && grep -q "^$$$$line" $$$$report; then \
	    echo "PASS: the check failed with $$$$file at $$$$corner"; grep '^FAIL' $$$$report; \
	  else \
	    echo "FAIL: the check ended with status $$$$status with $$$$file at $$$$corner"; \
	    grep '^FAIL' $$$$report 2>/dev/null; tail -3 $$$$folder/scan_enable_$$$$corner.log; failed=$$$$((failed + 1)); \
	  fi; \
	done; \
	test $$$$failed -eq 0
endef

#------------------------------------------------------------------------------
# Levels
#------------------------------------------------------------------------------

# The base and the functional ECO at the base's limits, the ECO revision at
# its own 10 ps of hold uncertainty and 80 ps on data nets
$(eval $(call scan_enable_rules,,$(BUILD),build/signoff/eq_engine/parasitics/SS.spef,constraints/scan_enable.sdc,$(SCAN_ENABLE_LATE)))
$(eval $(call scan_enable_rules,-feco,$(FECO_BUILD),build/signoff/eq_engine_feco/parasitics/SS.spef,constraints/scan_enable.sdc,$(SCAN_ENABLE_LATE)))
$(eval $(call scan_enable_rules,-eco,$(ECO_BUILD),build/signoff/eq_engine_eco/parasitics/SS.spef,constraints/eco_scan_enable.sdc,$(SCAN_ENABLE_LATE) $(SCAN_ENABLE_EDGE)))
