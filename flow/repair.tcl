#==============================================================================
# repair.tcl
# Electrical and setup repair, then detailed placement
#==============================================================================

source flow/common.tcl
source flow/report.tcl

load_stage place
load_units

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Ports and electrical repair
#------------------------------------------------------------------------------

buffer_ports

# scan_en is constant in both modes, so repair would leave its 6,800 loads
# on one net. It is buffered here for slew and load. Neither mode times its
# delay, which matters only against the 4 ns test clock. The fan-out limit
# splits the history and coefficient nets that feed many multipliers
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Setup repair
#------------------------------------------------------------------------------

# The SDC still carries the 45 ps of setup uncertainty that stands for the
# clock tree. Hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

#------------------------------------------------------------------------------
# Detailed placement
#------------------------------------------------------------------------------

detailed_placement
mirror_for_wirelength
check_placement -verbose

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage repair

estimate_parasitics -placement
set summary [timing_report repair]
lappend summary utilization_pct [utilization_pct]
lappend summary slvt_pct [slvt_pct]
lappend summary {*}[density_report repair]
stage_summary repair $summary
save_picture repair
