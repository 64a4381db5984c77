#==============================================================================
# cts.tcl
# Clock tree, early SRAM clocks and repair after the tree
#==============================================================================

source flow/common.tcl
source flow/report.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

# SLVT buffers, since LVT left the latest flop at 386 ps against the 300 ps
# insertion goal. Leaves of BUFx12 drive clusters of 35 um at most, which
# keeps every clock pin under the 60 ps slew limit at TT
set clock_vt               SL
set clock_root_buffer      BUFx24_ASAP7_75t_
set clock_port_buffer      BUFx24_ASAP7_75t_
set clock_buffers          {BUFx8_ASAP7_75t_ BUFx12_ASAP7_75t_ BUFx16f_ASAP7_75t_ BUFx24_ASAP7_75t_}
set clock_leaf_buffer      BUFx12_ASAP7_75t_
set clock_cluster_size     30
set clock_cluster_diameter 35
set leaf_band              6.0
set leaf_rounds            4
set clock_rc_layer         M5
set trunk_layers           {M4 M5 M6 M7}

# SRAM clock pins hang on the register tree this much ahead of the mean
# register arrival at SS, with wire delay counted at a flat rate per micron
set sram_clock_lead        60.0
set clock_ps_per_um        0.1
set sram_clock_reach       100.0
set sram_clock_buffer      BUFx8_ASAP7_75t_
set sram_buffer_delay      22.0

# A run from the tree net to an SRAM's buffer longer than this gets a tap
# buffer on the tree net that drives it. Hung directly on the tree net, a
# 120 um run reached 115.5 ps at the SRAM buffer's input (r14)
set sram_tap_reach         30.0
set sram_tap_buffer        BUFx16f_ASAP7_75t_
set sram_tap_delay         20.0

set setup_margin           0
set hold_margin            8

load_stage repair
load_units
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and up. The calibrated clock wire follows the M5 setting, the order
# in which it matched the routed tree's arrivals
set_wire_rc -clock -layer $clock_rc_layer
source flow/parasitics.tcl
estimate_parasitics -placement

#------------------------------------------------------------------------------
# SRAM clock pins off the tree
#------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers. They go back on the register tree afterwards
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "SRAM [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
  }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

repair_clock_inverters

# No clock net repair: it strung four BUFx3 along the 60 um run from the
# north pin to the roots, which made the mean register arrival 40 ps later
# and put the gated tap bank 47 ps behind the FIR leaves, against 18 ps
# without it. The BUFx24 at the port below drives that run instead
set tag $clock_vt
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer$tag \
  -buf_list                     [lmap buffer $clock_buffers {string cat $buffer $tag}] \
  -sink_clustering_enable \
  -sink_clustering_buffer       $clock_leaf_buffer$tag \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr                    none

# The clk port sits on the north edge, 60 um from the tree's roots in the
# middle of the core. A buffer at the port drives that run, which the port's
# own driver would leave slow
set port_term   [$block findBTerm clk]
set port_net    [$port_term getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer$tag] clkbuf_port]
set root_net    [odb::dbNet_create $block clk_port_buffered]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set port_box [lindex [[lindex [$port_term getBPins] 0] getBoxes] 0]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [dbu [expr {$core_y1 - 1.0}]]
$port_buffer setPlacementStatus PLACED
detailed_placement
puts "Clock port buffer at [lmap value [$port_buffer getLocation] {microns $value}]"

#------------------------------------------------------------------------------
# Leaf balance
#------------------------------------------------------------------------------

# The tree builder leaves the gated banks early and the far corners late.
# Each leaf buffer whose registers arrive outside a band around the mean
# moves one size along the ladder, slower or faster, for a few rounds
set_propagated_clock [all_clocks]
set leaf_ladder {BUFx4_ASAP7_75t_ BUFx8_ASAP7_75t_ BUFx12_ASAP7_75t_ BUFx16f_ASAP7_75t_ BUFx24_ASAP7_75t_}

proc leaf_arrivals {} {
  set sums {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set net [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set net [$net getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    dict lappend sums $driver [get_property $pin arrival_max_rise]
  }
  return $sums
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set swaps 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves  [leaf_arrivals]
  set overall [mean [concat {*}[dict values $leaves]]]
  set moved   0
  dict for {driver arrivals} $leaves {
    set master [[$driver getMaster] getName]
    if {![regexp "^(BUFx\\d+f?_ASAP7_75t_)$clock_vt\$" $master -> size]} {
      continue
    }
    set step 0
    set at [mean $arrivals]
    if {$at > $overall + $leaf_band} {
      set step 1
    } elseif {$at < $overall - $leaf_band} {
      set step -1
    }
    set index [expr {[lsearch -exact $leaf_ladder $size] + $step}]
    if {$step == 0 || $index < 0 || $index >= [llength $leaf_ladder]} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_ladder $index]$clock_vt]
    incr moved
  }
  puts [format "Leaf balance round %d: mean %.1f ps, %d leaves resized" $round $overall $moved]
  incr swaps $moved
  if {$moved == 0} {
    break
  }
}
detailed_placement

# Double spacing on the trunk, every clock net that drives further tree
# buffers rather than registers. The width stays single, because the width
# tables of M4 to M7 admit no even multiple of the minimum width
set rule_widths {}
set rule_spacings {}
foreach layer $trunk_layers {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  lappend rule_widths $layer [microns [$layer_object getWidth]]
  lappend rule_spacings $layer [microns [expr {2 * [$layer_object getSpacing]}]]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings

proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

set trunk_nets 0
foreach net [clock_tree_nets] {
  set drives_tree 0
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set drives_tree 1
    } else {
      set drives_sink 1
    }
  }
  if {$drives_tree && !$drives_sink} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk nets with double spacing: $trunk_nets"

#------------------------------------------------------------------------------
# SRAM clocks, early on the register tree
#------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The latest arrival over both corners is the slow corner's, in ps
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean clock arrival at the registers
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set total [expr {$total + [arrival [get_full_name $pin]]}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]

set sram_target [expr {$register_arrival - $sram_clock_lead}]
puts [format "Mean register clock arrival at SS %.1f ps, SRAM target %.1f ps" $register_arrival $sram_target]

# Nets of the tree ahead of every clock gate, from the clock port through
# buffers only. A gated net would stop the SRAM with its gate
proc ungated_tree_nets {} {
  set found {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# nearby tree net whose arrival, with the buffer and the wire to it, comes
# closest to the target. The buffer keeps the SRAM pin off the tree. A long
# run from the tree net gets a tap buffer at the net's nearest pin, so that
# neither the tree net nor the run carries the other's load
set candidates {}
foreach net [ungated_tree_nets] {
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [[$iterm getInst] getLocation] dx dy
    }
  }
  if {$driver ne ""} {
    lappend candidates [list $net [arrival $driver] $dx $dy $points]
  }
}
puts "Ungated tree nets with a cell driver: [llength $candidates]"

# The run from a net to a point: its nearest pin and the distance to it
proc nearest_pin {points px py} {
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  return [list $best [microns $best_distance]]
}

# Predicted SRAM pin arrival through a net: the net's arrival, the buffers,
# and the wire from the net's driver at a flat rate per micron
proc predicted_arrival {candidate px py} {
  global clock_ps_per_um sram_buffer_delay sram_tap_reach sram_tap_delay
  lassign $candidate net at x y points
  lassign [nearest_pin $points $px $py] tap run
  set distance [microns [expr {abs($px - $x) + abs($py - $y)}]]
  set tapped [expr {$run > $sram_tap_reach}]
  set predicted [expr {$at + $sram_buffer_delay + $tapped * $sram_tap_delay + $clock_ps_per_um * $distance}]
  return [list $predicted $tapped $tap $run]
}

# The tree net for a pin, given a correction to the predicted arrival. Runs
# beyond the reach are taken only when no net lies within it
proc best_candidate {px py correction} {
  global candidates sram_target sram_clock_reach
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign [predicted_arrival $candidate $px $py] predicted tapped tap run
    set cost [expr {abs($predicted + $correction - $sram_target)}]
    if {$run > $sram_clock_reach} {
      set cost [expr {$cost + 1000 + $run}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list [lindex $candidate 0] $predicted $tapped $tap $run]
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer$tag]
set tap_master    [[ord::get_db] findMaster $sram_tap_buffer$tag]

# Joins an SRAM's buffer to a tree net, through a tap buffer if the choice
# asks for one, and returns the tap instance or NULL
proc attach_sram_buffer {buffer choice} {
  global block tap_master
  lassign $choice net predicted tapped tap run
  set input [$buffer findITerm A]
  if {!$tapped} {
    $input connect $net
    return NULL
  }
  set name    [$buffer getName]_tap
  set tap_inst [odb::dbInst_create $block $tap_master $name]
  set tap_net  [odb::dbNet_create $block ${name}_clk]
  $tap_net setSigType CLOCK
  [$tap_inst findITerm A] connect $net
  [$tap_inst findITerm Y] connect $tap_net
  $input connect $tap_net
  $tap_inst setLocation {*}$tap
  $tap_inst setPlacementStatus PLACED
  return $tap_inst
}

proc detach_sram_buffer {buffer tap_inst} {
  [$buffer findITerm A] disconnect
  if {$tap_inst ne "NULL"} {
    set tap_net [[$tap_inst findITerm Y] getNet]
    odb::dbInst_destroy $tap_inst
    odb::dbNet_destroy $tap_net
  }
}

set index 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok px py
  set choice [best_candidate $px $py 0.0]

  set name   sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set chosen($inst) [list $buffer $choice [attach_sram_buffer $buffer $choice]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# One correction from the measured arrival at each SRAM against the
# prediction; the choice is made again with it
foreach inst $srams {
  lassign $chosen($inst) buffer choice tap_inst
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok px py
  set correction [expr {[arrival "[$inst getName]/clk"] - [lindex $choice 1]}]
  set again [best_candidate $px $py $correction]
  if {[lrange $again 0 2] ne [lrange $choice 0 2]} {
    detach_sram_buffer $buffer $tap_inst
    set chosen($inst) [list $buffer $again [attach_sram_buffer $buffer $again]]
  }
}
detailed_placement
estimate_parasitics -placement

set report [open $build/sram_clock.rpt w]
puts $report [format "Mean register arrival at SS %.1f ps, SRAM target %.1f ps\n" $register_arrival $sram_target]
puts $report [format "%-64s %-28s %4s %8s %8s %8s %8s" sram net tap "net (ps)" "run (um)" "slew (ps)" "pin (ps)"]
foreach inst $srams {
  lassign $chosen($inst) buffer choice tap_inst
  lassign $choice net predicted tapped tap run
  set input "[$buffer getName]/A"
  puts $report [format "%-64s %-28s %4s %8.1f %8.1f %8.1f %8.1f" [$inst getName] [$net getName] \
    [expr {$tapped ? "yes" : "no"}] [arrival $input] $run \
    [get_property [get_pins $input] slew_max] [arrival "[$inst getName]/clk"]]
}
close $report
puts [exec cat $build/sram_clock.rpt]

#------------------------------------------------------------------------------
# Repair after the tree
#------------------------------------------------------------------------------

# The SDC is read again now that the tree is built, which drops the pre-tree
# setup allowance and moves the port budgets to the mean register arrival
set ::clock_tree_built 1
read_mode func
detailed_placement
estimate_parasitics -placement

set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_modes $setup_margin $hold_margin

detailed_placement
mirror_for_wirelength
check_placement -verbose

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage cts

estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts.skew.rpt
report_clock_latency -digits 1 >> $build/cts.skew.rpt

set summary [timing_report cts]
lappend summary utilization_pct [utilization_pct]
lappend summary slvt_pct [slvt_pct]
lappend summary hold_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)hold[0-9]+$}]]
lappend summary {*}[density_report cts]
stage_summary cts $summary
save_picture cts
