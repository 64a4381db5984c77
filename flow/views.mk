#==============================================================================
# views.mk
# Hand-off views of the base and ECO revisions
#==============================================================================

VIEW_CPUS      ?= $(CPUS)
VIEW_THREADS   ?= $(THREADS)
VIEW_CORNERS    = SS TT FF
VIEW_OPENROAD   = taskset -c $(VIEW_CPUS) openroad -exit -no_init -threads $(VIEW_THREADS)
VIEW_SCRIPTS    = flow/views.tcl flow/common.tcl flow/settings.tcl

VIEWS_SOURCE   ?= $(BUILD)/final.odb
VIEWS_GDS      ?= $(BUILD)/final.gds
VIEWS_FOLDER   ?= $(BUILD)/views

ECO_BUILD      ?= build/eq_engine_eco
ECO_SOURCE     ?= $(ECO_BUILD)/final.odb
ECO_GDS        ?= $(ECO_BUILD)/final.gds
ECO_FOLDER     ?= $(ECO_BUILD)/views

#------------------------------------------------------------------------------
# Views of one revision
#------------------------------------------------------------------------------

# Arguments: design name, routed database, GDS, output folder, prefix of the
# mode constraints. Each view is written in an openroad session of its own,
# and each session's run time and peak memory go to logs/VIEW.time
define revision_views
$(4)/logs:
	mkdir -p $$@

$(4)/$(1).lef: $(2) $(VIEW_SCRIPTS) scripts/check_abstract.tcl | $(4)/logs
	VIEW=abstract VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/abstract.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/abstract.log flow/views.tcl
	ABSTRACT=$$@ ABSTRACT_SOURCE=$(2) \
	  $(VIEW_OPENROAD) -log $(4)/logs/check_abstract.log scripts/check_abstract.tcl

$(4)/$(1).spef: $(2) $(VIEW_SCRIPTS) | $(4)/logs
	VIEW=parasitics VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/parasitics.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/parasitics.log flow/views.tcl

$(4)/$(1)_%.lib: $(4)/$(1).spef $(VIEW_SCRIPTS) constraints/$(5)func.sdc | $(4)/logs
	VIEW=liberty VIEW_CORNER=$$* VIEW_MODE=$(5)func VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/liberty_$$*.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/liberty_$$*.log flow/views.tcl

# The shift models come from the scan-enable constraints, the shift mode
# with scan_en timed, so that scan_en gets its arcs. Timing models carry no
# clock uncertainty, so both revisions share them. Make matches these ahead
# of the functional models, by their shorter stem
$(4)/$(1)_shift_%.lib: $(4)/$(1).spef $(VIEW_SCRIPTS) constraints/scan_enable.sdc | $(4)/logs
	VIEW=liberty VIEW_CORNER=$$* VIEW_MODE=scan_enable VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/liberty_shift_$$*.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/liberty_shift_$$*.log flow/views.tcl

$(4)/$(1)_%.sdc: $(4)/$(1).spef $(VIEW_SCRIPTS) constraints/$(5)%.sdc | $(4)/logs
	VIEW=constraints VIEW_MODE=$(5)$$* VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/constraints_$$*.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/constraints_$$*.log flow/views.tcl

$(4)/$(1).v: $(2) $(VIEW_SCRIPTS) | $(4)/logs
	VIEW=netlist VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/netlist.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/netlist.log flow/views.tcl

$(4)/$(1).def: $(2) $(VIEW_SCRIPTS) | $(4)/logs
	VIEW=layout VIEW_DESIGN=$(1) VIEW_SOURCE=$(2) VIEW_FOLDER=$(4) \
	  /usr/bin/time -f '%e s %M kB' -o $(4)/logs/layout.time \
	  $(VIEW_OPENROAD) -log $(4)/logs/layout.log flow/views.tcl

$(4)/$(1).gds: $(3) | $(4)/logs
	cp $$< $$@

# The large views are not committed. Their checksums are, with the database
# that they were written from, as paths from the views folder, so that
# sha256sum -c runs there
$(4)/$(1).sha256: $(4)/$(1).gds $(4)/$(1).def $(4)/$(1).spef $(4)/$(1).v $(2)
	database=$$$$(realpath --relative-to=$(4) $(2)); \
	cd $(4) && sha256sum $(1).gds $(1).def $(1).spef $(1).v $$$$database > $(1).sha256
endef

# Arguments: design name, output folder
revision_files = $(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_shift_$(corner).lib) \
                 $(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc $(2)/$(1).sha256

#------------------------------------------------------------------------------
# Base and ECO revisions
#------------------------------------------------------------------------------

$(eval $(call revision_views,eq_engine,$(VIEWS_SOURCE),$(VIEWS_GDS),$(VIEWS_FOLDER),))
$(eval $(call revision_views,eq_engine_eco,$(ECO_SOURCE),$(ECO_GDS),$(ECO_FOLDER),eco_))

.PHONY: views views-eco views-fault views-copy views-eco-copy
views:     $(call revision_files,eq_engine,$(VIEWS_FOLDER))
views-eco: $(call revision_files,eq_engine_eco,$(ECO_FOLDER))

# The small views are committed under views/, where the sign-off's rebuilt
# check compares them with the next build
views-copy: views
	mkdir -p views/eq_engine
	cp $(call revision_files,eq_engine,$(VIEWS_FOLDER)) views/eq_engine/

views-eco-copy: views-eco
	mkdir -p views/eq_engine_eco
	cp $(call revision_files,eq_engine_eco,$(ECO_FOLDER)) views/eq_engine_eco/

#------------------------------------------------------------------------------
# Abstract check on a faulty copy
#------------------------------------------------------------------------------

# The check must fail on a copy of the abstract with a held band closed
views-fault: $(VIEWS_FOLDER)/eq_engine.lef
	sed -f tests/faults/abstract_closed_band.sed $< > $(VIEWS_FOLDER)/fault.lef
	@ABSTRACT=$(VIEWS_FOLDER)/fault.lef ABSTRACT_SOURCE=$(VIEWS_SOURCE) \
	  $(VIEW_OPENROAD) -log $(VIEWS_FOLDER)/logs/check_abstract_fault.log scripts/check_abstract.tcl > /dev/null 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(VIEWS_FOLDER)/logs/check_abstract_fault.log; then \
	  echo "PASS: the check failed with tests/faults/abstract_closed_band.sed"; \
	  grep '^FAIL' $(VIEWS_FOLDER)/logs/check_abstract_fault.log; \
	else \
	  echo "FAIL: the check ended with status $$status with tests/faults/abstract_closed_band.sed"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Generated tables of the integration notes
#------------------------------------------------------------------------------

# The tables are committed with the notes. TABLE_RUN must name the run
# whose database they are read from (make integration-tables TABLE_RUN=r12)
TABLE_RUN      ?=
TABLE_FOLDER   ?= doc/integration
TABLE_WORK     ?= $(VIEWS_FOLDER)/tables
TABLE_CHAINS   ?= $(dir $(VIEWS_SOURCE))scan_chains.txt
TABLE_SCRIPTS   = scripts/integration_tables.tcl flow/common.tcl flow/settings.tcl
TABLE_ENV       = TABLE_SOURCE=$(VIEWS_SOURCE) TABLE_RUN=$(TABLE_RUN) TABLE_FOLDER=$(TABLE_FOLDER) \
                  TABLE_WORK=$(TABLE_WORK) TABLE_CHAINS=$(TABLE_CHAINS) TABLE_SPEF=$(VIEWS_FOLDER)/eq_engine.spef

$(TABLE_WORK)/clock_%.txt: $(VIEWS_FOLDER)/eq_engine.spef $(TABLE_SCRIPTS) constraints/func.sdc
	@test -n "$(TABLE_RUN)" || { echo "TABLE_RUN must name the run of $(VIEWS_SOURCE)"; exit 1; }
	mkdir -p $(@D)
	TABLE=clock TABLE_CORNER=$* $(TABLE_ENV) \
	  $(VIEW_OPENROAD) -log $(TABLE_WORK)/clock_$*.log scripts/integration_tables.tcl

.PHONY: integration-tables
integration-tables: $(foreach corner,$(VIEW_CORNERS),$(TABLE_WORK)/clock_$(corner).txt) $(TABLE_CHAINS)
	@test -n "$(TABLE_RUN)" || { echo "TABLE_RUN must name the run of $(VIEWS_SOURCE)"; exit 1; }
	TABLE=layout $(TABLE_ENV) $(VIEW_OPENROAD) -log $(TABLE_WORK)/layout.log scripts/integration_tables.tcl
	TABLE=clocks $(TABLE_ENV) $(VIEW_OPENROAD) -log $(TABLE_WORK)/clocks.log scripts/integration_tables.tcl
