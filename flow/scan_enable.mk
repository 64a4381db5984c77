#==============================================================================
# scan_enable.mk
# Scan enable timing on the routed netlist
#==============================================================================

SPEF               ?= build/signoff/eq_engine/parasitics/SS.spef
SCAN_ENABLE_FOLDER ?= $(BUILD)/scan_enable
SCAN_ENABLE_FAULT   = tests/faults/scan_enable_late.sed

# ASAP7 has one extraction set, so the slow-corner SPEF serves the fast
# corner too. A session that hangs counts as a failure
SCAN_ENABLE_STA     = taskset -c $(CPUS) timeout 1800 sta -no_splash -no_init -threads $(THREADS) -exit
SCAN_ENABLE_ENV     = NETLIST=$(BUILD)/final.v SPEF=$(SPEF)

#------------------------------------------------------------------------------
# Check at the slow and fast corners
#------------------------------------------------------------------------------

# Both corners run, and the target fails when either does
.PHONY: scan-enable scan-enable-fault
scan-enable: $(BUILD)/final.v $(SPEF)
	@mkdir -p $(SCAN_ENABLE_FOLDER); failed=0; \
	for corner in SS FF; do \
	  LIBERTY_CORNER=$$corner SCAN_ENABLE_FOLDER=$(SCAN_ENABLE_FOLDER) $(SCAN_ENABLE_ENV) \
	    $(SCAN_ENABLE_STA) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_FOLDER)/scan_enable_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  cat $(SCAN_ENABLE_FOLDER)/scan_enable_$$corner.rpt 2>/dev/null \
	    || { echo "FAIL: no report at $$corner"; tail -5 $(SCAN_ENABLE_FOLDER)/scan_enable_$$corner.log; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

#------------------------------------------------------------------------------
# Check on faulty constraints
#------------------------------------------------------------------------------

# The fault adds 2.5 ns of board delay to scan_en, which no corner can meet.
# The check must fail at the fast corner on setup slack alone
scan-enable-fault: $(BUILD)/final.v $(SPEF)
	@mkdir -p $(SCAN_ENABLE_FOLDER)/fault
	sed -f $(SCAN_ENABLE_FAULT) constraints/scan_enable.sdc > $(SCAN_ENABLE_FOLDER)/fault/scan_enable.sdc
	@LIBERTY_CORNER=FF SCAN_ENABLE_FOLDER=$(SCAN_ENABLE_FOLDER)/fault \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_FOLDER)/fault/scan_enable.sdc $(SCAN_ENABLE_ENV) \
	  $(SCAN_ENABLE_STA) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_FOLDER)/fault/scan_enable_FF.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: worst setup slack' $(SCAN_ENABLE_FOLDER)/fault/scan_enable_FF.rpt; then \
	  echo "PASS: the check failed with $(SCAN_ENABLE_FAULT)"; \
	  grep '^FAIL' $(SCAN_ENABLE_FOLDER)/fault/scan_enable_FF.rpt; \
	else \
	  echo "FAIL: the check ended with status $$status with $(SCAN_ENABLE_FAULT)"; exit 1; \
	fi
