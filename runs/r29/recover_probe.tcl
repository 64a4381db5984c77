#==============================================================================
# recover_probe.tcl
# Power before and after power recovery
#==============================================================================

source flow/common.tcl
define_corners slow fast tt
foreach {corner tag} {slow SS fast FF tt TT} {
  foreach vt $vt_tags {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*]] { read_liberty -corner $corner $lib }
  }
  foreach lib $::env(ADDITIONAL_LIBS) { read_liberty -corner $corner $lib }
}
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/parasitics.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_guides $build/grt.guide
estimate_parasitics -global_routing
read_vcd -scope power_trace_top/bench/dut $::env(TRACE)
puts "BEFORE"
report_power -corner tt -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_dont_use $::env(DONT_USE_CELLS)
set_clock_uncertainty -setup 48 [get_clocks clk]
repair_timing -recover_power 100
set_clock_uncertainty -setup 28 [get_clocks clk]
estimate_parasitics -global_routing
puts "AFTER"
report_power -corner tt -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
