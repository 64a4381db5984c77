#==============================================================================
# stage_power.tcl
# Workload power of a stage database at TT
#==============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set step   $::env(POWER_STEP)
set folder $::env(POWER_FOLDER)

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

# Fill, taps and end caps have no signal pin and no model in the bench
proc physical_masters {} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

proc write_stage_netlist {} {
  global build stage folder

  read_db $build/$stage.odb
  set physical [physical_masters]
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $physical $name] >= 0} {
      dict incr used $name
    }
  }
  puts "Physical-only cells left out: [dict size $used] masters, [tcl::mathop::+ 0 {*}[dict values $used]] instances"
  write_verilog -remove_cells [dict keys $used] $folder/$stage.v
}

if {$step eq "netlist"} {
  write_stage_netlist
  exit
}

#------------------------------------------------------------------------------
# Design at TT
#------------------------------------------------------------------------------

set trace $::env(POWER_TRACE)
set report_file $::env(POWER_REPORT)
set scope power_trace_top/bench/dut
set annotation_floor 95.0

foreach vt $vt_tags {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set physical [physical_masters]

set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place repair}}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Placement estimates until the tree is routed globally, the stage's own
# guides at global route, and the routed extraction at the end
source $platform/setRC.tcl
source flow/parasitics.tcl
switch -- $stage {
  grt {
    set guides $build/grt.guide
    if {[file exists $guides]} {
      read_guides $guides
      set parasitics "global route, guides $guides"
    } else {
      puts "No $guides: the design is routed globally again"
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
      global_route
      set parasitics "global route, routed again"
    }
    estimate_parasitics -global_routing
  }
  route - closure - final {
    set spef $build/$stage.spef
    if {![file exists $spef]} {
      error "no extracted parasitics $spef for stage $stage"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
  }
  default {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

#------------------------------------------------------------------------------
# Activity
#------------------------------------------------------------------------------

if {![file exists $trace]} {
  error "no activity trace $trace"
}
set start [clock seconds]
read_vcd -scope $scope $trace
puts "Trace read in [expr {[clock seconds] - $start}] s"

# The annotation counts come from the tool's own report, whose lines are
# origin and pin count
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated   0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^(\S+)\s+([0-9]+)$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  } else {
    error "unparsed annotation line: $line"
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  error "the annotation report counts no pins"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

# Clock nets are found from the clk port through buffers, inverters and
# clock gates, and the cells that drive them form the clock tree
set clock_elements [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
    dict set clock_elements [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set clock_nets [dict create]
set clock_cells [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $clock_elements [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set classes {clock_tree flip_flops hold_buffers combinational macros}
set class_titles [dict create \
  clock_tree    "Clock tree (cells driving clock nets)" \
  flip_flops    "Flip-flops and latches" \
  hold_buffers  "Hold buffers (hold*)" \
  combinational "Combinational" \
  macros        "Macros (SRAM, Liberty)"]

proc add_power {array_name key values} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0 0.0 0}
  }
  lassign $sums($key) internal switching leakage total count
  lassign $values a b c d
  set sums($key) [list [expr {$internal + $a}] [expr {$switching + $b}] [expr {$leakage + $c}] \
                       [expr {$total + $d}] [expr {$count + 1}]]
}

load_units
set start [clock seconds]
set scene [sta::cmd_scene]
set macro_count [dict create]
set instances {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set values [sta::instance_power $cell $scene]
  if {[[$inst getMaster] isBlock]} {
    set class macros
    dict incr macro_count [get_property $cell ref_name]
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_tree
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    set class hold_buffers
  } elseif {[dict exists $registers $name]} {
    set class flip_flops
  } else {
    set class combinational
  }
  add_power by_class $class $values
  add_power by_class total $values

  # Names keep the escapes of their generate indices in the database
  # Clock buffers carry their net's name, slashes included, at the top level
  set unit "(top level)"
  set module [instance_unit $name]
  if {$module ne ""} {
    set child [string map {\\ {}} [lindex [split $name /] 0]]
    set unit "$child ($module)"
  }
  add_power by_unit $unit $values
  lappend instances [list [string map {\\ {}} $name] [get_property $cell ref_name] $class {*}$values]
}

puts "Instance power in [expr {[clock seconds] - $start}] s"

# The tool's own total must match the sum over the instances
set design_total [lindex [sta::design_power $scene] 3]
set instance_total [lindex $by_class(total) 3]
if {abs($design_total - $instance_total) > 1e-3 * $design_total} {
  error "instance sum [expr {$instance_total * 1e3}] mW differs from the design total [expr {$design_total * 1e3}] mW"
}

#------------------------------------------------------------------------------
# SRAM addition of the sign-off configuration
#------------------------------------------------------------------------------

# Sign-off counts every SRAM at its Liberty power plus the figure of
# [power.macro_mw] in the sign-off configuration, in mW per instance
set configuration signoff/eq_engine.toml
set file [open $configuration]
set inside 0
set macro_mw [dict create]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\[(.*)\]$} $line -> section]} {
    set inside [expr {$section eq "power.macro_mw"}]
  } elseif {$inside} {
    if {![regexp {^"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.eE+-]+)$} $line -> master value]} {
      close $file
      error "unparsed line in \[power.macro_mw\] of $configuration: $line"
    }
    dict set macro_mw $master $value
  }
}
close $file

set addition_mw 0.0
foreach master [dict keys $macro_count] {
  if {![dict exists $macro_mw $master]} {
    error "$configuration gives no macro_mw for $master"
  }
  set addition_mw [expr {$addition_mw + [dict get $macro_count $master] * [dict get $macro_mw $master]}]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc power_row {title values} {
  lassign $values internal switching leakage total count
  return [format "%-44s %7d %11s %11s %11s %11s" $title $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}

set header [format "%-44s %7s %11s %11s %11s %11s" "" Cells "Internal" "Switching" "Leakage" "Total"]
set rule [string repeat - [string length $header]]
set total_mw [expr {$instance_total * 1e3}]
set verdict [expr {$annotated_pct >= $annotation_floor ? "PASS" : "FAIL"}]

set output [open $report_file w]
puts $output "Workload power of stage $stage at TT, mode func"
puts $output ""
puts $output [format "%-28s %s" Database $build/$stage.odb]
puts $output [format "%-28s %s" Activity "$trace (scope $scope)"]
puts $output [format "%-28s %s" Parasitics $parasitics]
puts $output [format "%-28s %s" Clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
puts $output ""
puts $output "Total"
puts $output ""
puts $output [format "%-44s %11s mW" "Cells, SRAMs at Liberty" [format %.3f $total_mw]]
puts $output [format "%-44s %11s mW" "SRAM addition, macro_mw of $configuration" [format %.3f $addition_mw]]
puts $output [format "%-44s %11s mW" "Total with the SRAM addition" [format %.3f [expr {$total_mw + $addition_mw}]]]
puts $output ""
puts $output "By class, in mW"
puts $output ""
puts $output $header
puts $output $rule
foreach class $classes {
  if {![info exists by_class($class)]} {
    set by_class($class) {0.0 0.0 0.0 0.0 0}
  }
  puts $output [power_row [dict get $class_titles $class] $by_class($class)]
}
puts $output $rule
puts $output [power_row Total $by_class(total)]
puts $output ""
foreach master [lsort [dict keys $macro_count]] {
  puts $output [format "SRAM %-24s %3d instances, %s mW each added" $master [dict get $macro_count $master] [dict get $macro_mw $master]]
}
puts $output [format "SRAMs: %s mW at Liberty, %.3f mW added, %.3f mW in all" [mw [lindex $by_class(macros) 3]] \
  $addition_mw [expr {[lindex $by_class(macros) 3] * 1e3 + $addition_mw}]]
puts $output ""
puts $output "By unit, in mW (first level of the instance name)"
puts $output ""
puts $output $header
puts $output $rule
foreach unit [lsort [array names by_unit]] {
  puts $output [power_row $unit $by_unit($unit)]
}
puts $output ""
puts $output "Top 20 instances, in mW"
puts $output ""
puts $output [format "%-48s %-26s %-14s %9s %9s %9s %9s" Instance Cell Class Internal Switching Leakage Total]
foreach row [lrange [lsort -real -decreasing -index 6 $instances] 0 19] {
  lassign $row name ref class internal switching leakage total
  puts $output [format "%-48s %-26s %-14s %9s %9s %9s %9s" $name $ref $class [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
puts $output ""
puts $output "Activity annotation"
puts $output ""
puts $output [format "%-28s %d of %d pins, %.2f%%, floor %.0f%%" Annotated $annotated $pins $annotated_pct $annotation_floor]
puts $output [format "%-28s %s" Verdict $verdict]
close $output

puts [format "%s  stage_power  %s: %.3f mW at TT (%.3f mW with the SRAM addition), %.2f%% of pins annotated" \
  $verdict $stage $total_mw [expr {$total_mw + $addition_mw}] $annotated_pct]
if {$verdict ne "PASS"} {
  exit 1
}
