#==============================================================================
# feco_check.mk
# Functional ECO's edits held to their listed kinds
#==============================================================================

FECO_CHECK_BASE := $(BUILD)/final.odb
FECO_CHECK_ENV   = BASE_ODB=$(FECO_CHECK_BASE) FECO_ODB=$(FECO_BUILD)/final.odb EDITS=$(FECO_BUILD)/final_edits.tsv

# Each fault with the one rule that it must fail
FECO_CHECK_FAULTS = stray_edit:covered leaf_third_sink:leaf_net reverted_repair:listed buffer_off_cone:cone_cell

.PHONY: feco-edits feco-edits-fault
feco-edits: $(FECO_BUILD)/final.odb
	$(FECO_CHECK_ENV) $(OPENROAD) -log $(FECO_BUILD)/feco_edits.log scripts/check_feco_edits.tcl

# Each fault must reach the verdict, fail its own rule alone and name the
# object that it changed on a detail line
feco-edits-fault: $(FECO_BUILD)/final.odb
	@missed=0; \
	for entry in $(FECO_CHECK_FAULTS); do \
	  fault=tests/faults/feco_$${entry%%:*}.tcl; rule=$${entry#*:}; \
	  log=$(FECO_BUILD)/feco_edits_$${entry%%:*}.log; rm -f $$log; \
	  if FAULT=$$fault $(FECO_CHECK_ENV) $(OPENROAD) -log $$log scripts/check_feco_edits.tcl > /dev/null 2>&1; then \
	    echo "FAIL: the check passed with $$fault"; missed=$$((missed + 1)); continue; \
	  fi; \
	  touch $$log; \
	  failed=$$(sed -n 's/^FAIL  \([a-z_]*\) .*/\1/p' $$log | tr '\n' ' '); \
	  object=$$(sed -n 's/^Fault object: //p' $$log); \
	  if ! grep -q '^CHECK FAILED: [0-9]' $$log || [ -z "$$object" ]; then \
	    echo "FAIL: the check did not reach its verdict with $$fault"; tail -3 $$log; missed=$$((missed + 1)); \
	  elif [ "$$failed" != "$$rule " ]; then \
	    echo "FAIL: $$fault failed $$failed, not $$rule alone"; missed=$$((missed + 1)); \
	  elif ! grep -F -- "$$object" $$log | grep -q '^      '; then \
	    echo "FAIL: $$fault failed $$rule without naming $$object"; missed=$$((missed + 1)); \
	  else \
	    echo "PASS: $$fault fails $$rule alone"; grep -F -- "$$object" $$log | grep '^      ' | head -3; \
	  fi; \
	done; \
	test $$missed -eq 0
