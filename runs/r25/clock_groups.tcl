#==============================================================================
# clock_groups.tcl
# Clock arrival by group on a tree stage
#==============================================================================

source flow/common.tcl
load_stage cts
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
source flow/parasitics.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set port [get_property [get_pins clkbuf_port/A] arrival_max_rise]
array set sum {}; array set cnt {}; array set lo {}; array set hi {}
set block [ord::get_db_block]
proc group_of {pin} {
  # walk up the clock net drivers to the first clock gate
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  for {set i 0} {$i < 30} {incr i} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return ungated }
    set m [[$drv getMaster] getName]
    if {[string match ICG* $m]} { return [$drv getName] }
    set net [[$drv findITerm A] getNet]
  }
  return ungated
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *memory/clk $name]} continue
  set g [group_of $pin]
  set a [expr {[get_property $pin arrival_max_rise] - $port}]
  if {![info exists cnt($g)]} { set cnt($g) 0; set sum($g) 0.0; set lo($g) 1e9; set hi($g) -1e9 }
  incr cnt($g); set sum($g) [expr {$sum($g) + $a}]
  set lo($g) [expr {min($lo($g), $a)}]; set hi($g) [expr {max($hi($g), $a)}]
}
foreach g [lsort [array names cnt]] {
  puts [format "GROUP %-36s %5d  earliest %6.1f  mean %6.1f  latest %6.1f" $g $cnt($g) $lo($g) [expr {$sum($g)/$cnt($g)}] $hi($g)]
}
