#==============================================================================
# eco_scan_enable.sdc
# Scan enable of the ECO revision, timed on the test clock
#==============================================================================

# Times in ps

source constraints/scan_enable.sdc

#------------------------------------------------------------------------------
# The ECO revision's limits
#------------------------------------------------------------------------------

# Hold uncertainty of 10 ps, as in the ECO revision's functional and shift
# modes
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en's nets are data nets, held to 80 ps. The check reads the
# design-wide limit, and judges only the pins of the scan_en tree with it
set_max_transition 80 [current_design]
