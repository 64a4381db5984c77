#==============================================================================
# touchup.mk
# Routed touch-up of an ECO level
#==============================================================================

TOUCHUP_TCL = flow/touchup.tcl flow/routed_figures.tcl flow/post_route.tcl

# A stage whose database is routed and extracted, as NAME.odb and NAME.spef
# of its folder, is touched up into final.*, with its timing modes, its
# data-net transition limit in ps, the stage's list of edits, if any, which
# the touch-up extends into final_edits.tsv, and NAME
define touchup_rules
$(1)/touchup.stamp: FORCE | $(1)/$(5).odb
	$$(call stamp,$(1)/$(5).odb $(1)/$(5).spef $(4) $$(TOUCHUP_TCL) $$(FLOW_TCL) $$(FLOW_SDC) $$(ECO_SDC),$(2) $(3))

$(1)/final.odb: $(1)/touchup.stamp
	BUILD=$(1) TOUCHUP_MODES="$(2)" TOUCHUP_SLEW_PS=$(3) TOUCHUP_EDITS="$(4)" TOUCHUP_INPUT=$(5) \
	  $$(OPENROAD) -log $(1)/touchup.log flow/touchup.tcl
endef
