#==============================================================================
# scan_enable_late.sed
# Fault: scan_en arrives 2.5 ns later from the board
#==============================================================================

/^set inputs /s/ scan_en//
/^set_input_delay .*-min 0 *\$inputs/a\
set_input_delay {*}$outside -max 4100 [get_ports scan_en]\
set_input_delay {*}$outside -min 0    [get_ports scan_en]
