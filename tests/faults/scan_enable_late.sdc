#==============================================================================
# scan_enable_late.sdc
# Fault: scan_en arrives 2.5 ns later from the board
#==============================================================================

# Read after a level's scan-enable constraints, whose $outside it takes: the
# port's input delay replaces the 1.6 ns budget by 4.1 ns, which no corner
# can meet on the 4 ns test clock

set_input_delay {*}$outside -max 4100 [get_ports scan_en]
