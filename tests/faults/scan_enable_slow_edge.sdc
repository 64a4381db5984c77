#==============================================================================
# scan_enable_slow_edge.sdc
# Fault: scan_en enters with a 95 ps edge
#==============================================================================

# Read after a level's scan-enable constraints. The port's transition lies
# between the ECO revision's 80 ps and the base's 110 ps, so only a check
# that holds the scan_en nets to 80 ps fails on it

set_input_transition 95 [get_ports scan_en]
