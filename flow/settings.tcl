#==============================================================================
# settings.tcl
# Floorplan, placement and scan settings
#==============================================================================

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# The outline is the one frozen at the RTL freeze (specification, section
# 11.1): 436 rows make a 235.440 x 117.720 um core and, with the margins, a
# 239.760 x 119.880 um die. It no longer follows the cell area, which grew
# with later RTL changes; the planned starting utilization of 50% is checked
set core_rows           436
set utilization         0.50

# The die is exactly twice as wide as tall, and so is the core, because the
# x margin is twice the y margin
set die_aspect          2.0
set margin_rows         4

#------------------------------------------------------------------------------
# Regions along the data flow
#------------------------------------------------------------------------------

set regions             {west center east}
set region_units(west)   {eq_reset_sync eq_ingress eq_fir_butterfly eq_tap_bank eq_sample_delay}
set region_units(center) {eq_bps_rotator eq_bps_window}
set region_units(east)   {eq_bps_select eq_symbol_delay eq_derotator eq_egress}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set macro_halo          2.0
set sample_unit         eq_sample_delay
set symbol_unit         eq_symbol_delay
set distance_unit       eq_bps_window

# Core left free beside every pin edge, and the shortest row that still gets
# a tap. A shorter row beside a macro is left without taps by tapcell, so the
# floorplan keeps rows beside macros longer than that, endcaps included
set pin_channel         8.0
set tap_row_min         14.0
set macro_row           16.0
# Space of twelve M4 tracks between the SRAMs of a stacked column, so that
# the pins at their corners keep M4 spacing to the neighbour
set stack_gap           0.576
set tap_distance        25.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_layer           M4
set clock_pin_layer     M5
set pin_length          0.24

#------------------------------------------------------------------------------
# Held M7 bands for the buses that cross the engine
#------------------------------------------------------------------------------

set held_layer          M7
set held_centres        {0.125 0.375 0.625 0.875}
set held_width          [expr {1.0 / 12}]

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set min_routing_layer   M2
set min_clock_layer     M4
set max_routing_layer   M7
set supply_layers       {M8 M9}

#------------------------------------------------------------------------------
# Placement and scan
#------------------------------------------------------------------------------

set place_density       0.55
set scan_chains         8
set scan_column         2.0

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Slew is repaired with 30% margin, so that few data nets exceed the 80 ps
# that the ECO revision allows
set slew_margin         30
set cap_margin          20
set max_fanout          16

# Hold at the SRAM inputs is repaired under this uncertainty at the SRAM
# clock pins: the ECO revision's 10 ps and the 10 ps of hold slack at FF
# that the early SRAM clock must leave (plan, section 8; design review, R13).
# With the SDC's 5 ps alone, r14 and the trial of r16's tree left 2.5 and
# 2.9 ps under 10 ps of uncertainty
set sram_hold_uncertainty 20
