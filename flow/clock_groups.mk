#==============================================================================
# clock_groups.mk
# Clock arrival by clock group on the routed database
#==============================================================================

SPEF                ?= build/signoff/eq_engine/parasitics/SS.spef
CLOCK_GROUPS_FOLDER ?= $(BUILD)

#------------------------------------------------------------------------------
# Report at SS and FF
#------------------------------------------------------------------------------

# Both corners are timed in one session, each by its own scene, and FF.spef
# is read from beside SPEF
.PHONY: clock-groups
clock-groups: $(BUILD)/final.odb
	@mkdir -p $(CLOCK_GROUPS_FOLDER)
	ODB=$(BUILD)/final.odb CLOCK_GROUPS_FOLDER=$(CLOCK_GROUPS_FOLDER) SPEF=$(SPEF) \
	  $(OPENROAD) -log $(CLOCK_GROUPS_FOLDER)/clock_groups.log scripts/clock_groups.tcl
