#==============================================================================
# clock_spread.tcl
# Register clock spread on a tree stage
#==============================================================================

source flow/common.tcl
load_stage $::env(STAGE)
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
source flow/parasitics.tcl
if {$::env(STAGE) eq "cts"} { estimate_parasitics -placement } else { estimate_parasitics -global_routing }
set_propagated_clock [all_clocks]
set port [get_property [get_pins clkbuf_port/A] arrival_max_rise]
set arrivals {}
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *memory/clk $name]} continue
  set a [get_property $pin arrival_max_rise]
  lappend arrivals $a
}
set arrivals [lsort -real $arrivals]
set n [llength $arrivals]
puts [format "registers %d  port %.1f  min %.1f  mean %.1f  max %.1f  skew %.1f  insertion(from port buffer) %.1f" $n $port [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals]/$n}] [lindex $arrivals end] [expr {[lindex $arrivals end]-[lindex $arrivals 0]}] [expr {[lindex $arrivals end]-$port}]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
