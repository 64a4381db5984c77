#==============================================================================
# flow.sdc
# Flow constraints with scan_en left free
#==============================================================================

# The functional constraints without their case analysis, so that placement
# and repair also see the shift paths and repair their hold
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en switches only under the 4 ns test clock, four functional periods,
# where the shift mode times it. The flow gives it those four periods, so that
# repair spends no effort on a path that never switches at speed
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]
