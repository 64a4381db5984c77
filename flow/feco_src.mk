#==============================================================================
# feco_src.mk
# Patched source copy of the release 1.3 revisions
#==============================================================================

FECO_BUILD   ?= build/eq_engine_feco
FECO_SRC      = $(FECO_BUILD)/src
FECO_PATCHES  = $(sort $(wildcard eco/*.patch))
FECO_INPUTS   = $(shell find rtl tb tests model -type f -not -name '*.pyc' | sort) $(FECO_PATCHES) \
                $(wildcard eco/cases.sh)

.PHONY: feco-src
feco-src: $(FECO_SRC)/done

$(FECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(FECO_INPUTS))

# The locked sources are copied and patched in name order. A patch that does
# not apply cleanly stops the build. eco/cases.sh then writes the cases that
# the patched generator changes or adds
$(FECO_SRC)/done: $(FECO_BUILD)/src.stamp
	rm -rf $(FECO_SRC)
	mkdir -p $(FECO_SRC)
	cp -r rtl tb tests model $(FECO_SRC)/
	find $(FECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(FECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -F 0 -d $(FECO_SRC) < $$patch || exit 1; \
	done
	@if find $(FECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "FAIL: a patch left rejects"; exit 1; fi
	if [ -f eco/cases.sh ]; then PYTHON=$(PYTHON) eco/cases.sh $(FECO_SRC); fi
	touch $@

#------------------------------------------------------------------------------
# Model test and bench fault of the copy
#------------------------------------------------------------------------------

FECO_FAULT       = build/eq_engine_feco_fault
FECO_FAULT_PATCH = tests/faults/quality_count_tap.patch

.PHONY: feco-model-test feco-bench-fault
feco-model-test: $(FECO_SRC)/done
	$(PYTHON) $(FECO_SRC)/model/test_model.py

# The quality run must fail on a second copy whose window count drops a
# slot. Its design description is the copy's, moved onto the second copy
feco-bench-fault: $(FECO_SRC)/done
	rm -rf $(FECO_FAULT) build/signoff/feco-bench-fault
	mkdir -p $(FECO_FAULT)
	cp -r $(FECO_SRC) $(FECO_FAULT)/src
	patch -s -p1 --no-backup-if-mismatch -F 0 -d $(FECO_FAULT)/src < $(FECO_FAULT_PATCH)
	sed 's#$(FECO_SRC)/#$(FECO_FAULT)/src/#g' eco/design.json > $(FECO_FAULT)/design.json
	printf '%s\n' 'include = "signoff/eq_engine_feco.limits.toml"' 'design  = "$(FECO_FAULT)/design.json"' \
	  '[[macro]]' 'name  = "fakeram7_64x21"' 'model = ["macros/fakeram7_64x21.sv"]' \
	  '[[macro]]' 'name  = "fakeram7_64x28"' 'model = ["macros/fakeram7_64x28.sv"]' > $(FECO_FAULT)/bench.toml
	@signoff run $(FECO_FAULT)/bench.toml --only design,bench -j $(THREADS) --out build/signoff/feco-bench-fault \
	  > $(FECO_FAULT)/signoff.log 2>&1; status=$$?; \
	failed=$$($(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  print(" ".join(i["name"] for i in items if i["status"] != "pass"))' build/signoff/feco-bench-fault/report.json); \
	if [ $$status -eq 1 ] && echo " $$failed " | grep -q ' run/test=quality '; then \
	  echo "PASS: the bench failed with $(FECO_FAULT_PATCH) ($$failed)"; \
	  grep -m 3 '^quality reply' build/signoff/feco-bench-fault/bench/run.test=quality.log; \
	else \
	  echo "FAIL: signoff returned $$status with $(FECO_FAULT_PATCH), failing items: $$failed"; exit 1; \
	fi
