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
