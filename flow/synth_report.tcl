#==============================================================================
# synth_report.tcl
# Cell count, area and Vt mix of the netlist
#==============================================================================

source flow/common.tcl

read_technology
read_corners
read_verilog $build/synth.v
link_design eq_engine
load_units [netlist_units $build/synth.v]

#------------------------------------------------------------------------------
# Count by unit and by kind
#------------------------------------------------------------------------------

array set logic_cells {}
array set logic_area  {}
set totals [dict create logic 0 area 0.0 buffers 0 ties 0 flops 0 gates 0 macros 0 macro_area 0.0 slvt 0 cells 0]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr totals macros
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  dict incr totals cells
  if {[string match *_SL $name]} {
    dict incr totals slvt
  }
  if {[string match BUF* $name]} {
    dict incr totals buffers
    continue
  }
  if {[string match TIE* $name]} {
    dict incr totals ties
    continue
  }
  if {[string match DFF* $name]} {
    dict incr totals flops
  }
  if {[string match ICG* $name]} {
    dict incr totals gates
  }
  set unit [instance_unit [$inst getName]]
  if {$unit eq ""} {
    set unit top
  }
  dict incr totals logic
  dict set totals area [expr {[dict get $totals area] + $area}]
  incr logic_cells($unit)
  set logic_area($unit) [expr {[info exists logic_area($unit)] ? $logic_area($unit) + $area : $area}]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report [open $build/synth_report.txt w]
puts $report "Synthesized netlist, BPS_PHASES $::env(BPS_PHASES)\n"
puts $report [format "%-28s %10d" "logic cells"              [dict get $totals logic]]
puts $report [format "%-28s %10.1f" "logic area (um2)"       [dict get $totals area]]
puts $report [format "%-28s %10d" "buffers"                  [dict get $totals buffers]]
puts $report [format "%-28s %10d" "ties"                     [dict get $totals ties]]
puts $report [format "%-28s %10d" "flops"                    [dict get $totals flops]]
puts $report [format "%-28s %10d" "clock gates"              [dict get $totals gates]]
puts $report [format "%-28s %10d" "macros"                   [dict get $totals macros]]
puts $report [format "%-28s %10.1f" "macro area (um2)"       [dict get $totals macro_area]]
puts $report [format "%-28s %10.1f" "SLVT share of cells (%)" [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}]]
puts $report "\nLogic cells by unit\n"
puts $report [format "%-20s %10s %12s" unit cells "area (um2)"]
foreach unit [lsort [array names logic_cells]] {
  puts $report [format "%-20s %10d %12.1f" $unit $logic_cells($unit) $logic_area($unit)]
}
close $report

puts [exec cat $build/synth_report.txt]
