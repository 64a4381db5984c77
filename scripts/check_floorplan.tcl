#==============================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
#==============================================================================

source flow/common.tcl

# The globally placed database by default. CHECK=keepout reads the legal
# placement instead and stops after the outline, macro and halo items,
# because global placement leaves cells inside the halos until detailed
# placement moves them out
set mode [expr {[info exists ::env(CHECK)] && $::env(CHECK) ne "" ? $::env(CHECK) : "floorplan"}]
if {$mode ni {floorplan keepout}} {
  puts "CHECK FAILED: unknown mode $mode"
  exit 1
}
read_db $build/[expr {$mode eq "keepout" ? "repair" : "place"}].odb
load_units

# A fault script changes the loaded database, to show the check failing
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "Applying fault $::env(FAULT)"
  source $::env(FAULT)
}

set block    [ord::get_db_block]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-32s %s" $name $detail]
  } else {
    puts [format "FAIL  %-32s %s" $name $detail]
    incr failures
  }
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "CHECK FAILED: $failures targets missed"
    exit 1
  }
  puts "CHECK PASSED"
  exit 0
}

proc near {a b {tolerance 0.002}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

lassign [die_box]  die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {$aspect >= 1.98 && $aspect <= 2.02}] die_aspect [format "%.4f, limits 1.98 to 2.02" $aspect]

set margin_x [expr {$core_x0 - $die_x0}]
set margin_y [expr {$core_y0 - $die_y0}]
result [expr {[near $margin_x [expr {2 * $margin_y}]] && [near [expr {$die_x1 - $core_x1}] $margin_x] \
              && [near [expr {$die_y1 - $core_y1}] $margin_y]}] \
  core_margins [format "x %.3f, y %.3f um" $margin_x $margin_y]

set rows [expr {$core_height / 0.27}]
result [near $rows [expr {round($rows)}] 0.001] core_on_rows [format "%.2f rows" $rows]

#------------------------------------------------------------------------------
# Macros, halos and keep-outs
#------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 18}] macro_count "[llength $macros] of 18"

proc box_of {inst} {
  set bbox [$inst getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.0005 && $bx0 < $ax1 - 0.0005 && $ay0 < $by1 - 0.0005 && $by0 < $ay1 - 0.0005}]
}

set bad {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo || [microns [$halo yMin]] < $macro_halo \
      || [microns [$halo xMax]] < $macro_halo || [microns [$halo yMax]] < $macro_halo} {
    lappend bad [$inst getName]
  }
}
result [expr {![llength $bad]}] macro_halos "$macro_halo um on every side; short: [lrange $bad 0 2]"

set bad {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 - 0.001 || $y1 > $core_y1 + 0.001 || ![$inst isFixed]} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_of $inst] [box_of $other]]} {
      lappend bad [$inst getName]
    }
  }
}
result [expr {![llength $bad]}] macros_legal "inside the core, fixed, no overlap; bad: [lrange $bad 0 2]"

# Flush with the north or south core edge, within one M4 track
set bad {}
array set edge_count {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set unit [instance_unit [$inst getName]]
  set flush_south [expr {$y0 - $core_y0 < 0.048}]
  set flush_north [expr {$core_y1 - $y1 < 0.048}]
  set stacked 0
  set gap [expr {$stack_gap + 0.002}]
  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$other ne $inst && [near $ox0 $x0] && ([near $oy1 $y0 $gap] || [near $oy0 $y1 $gap])} {
      set stacked 1
    }
  }
  set side [expr {$y0 + $y1 < $core_y0 + $core_y1 ? "south" : "north"}]
  if {!$flush_south && !$flush_north && !($stacked && $unit eq $distance_unit)} {
    lappend bad [$inst getName]
  }
  incr edge_count($unit,$side)
}
result [expr {![llength $bad]}] macros_flush "north or south core edge, or stacked on one there; bad: [lrange $bad 0 2]"
set bad {}
foreach unit [list $sample_unit $symbol_unit $distance_unit] {
  if {![info exists edge_count($unit,north)] || ![info exists edge_count($unit,south)] \
      || $edge_count($unit,north) != $edge_count($unit,south)} {
    lappend bad $unit
  }
}
result [expr {![llength $bad]}] macros_split "half of each group on each edge; uneven: $bad"

# No cell inside a macro's halo, on the legal placement only
if {$mode eq "keepout"} {
  set intruders 0
  set halos {}
  foreach inst $macros {
    lappend halos [halo_box $inst]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [box_of $inst]
    foreach halo $halos {
      if {[overlaps $box $halo]} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] halo_keepout "$intruders cells inside a macro halo"
  verdict
}
puts "INFO  halo_keepout not held before detailed placement; CHECK=keepout holds it on repair.odb"

#------------------------------------------------------------------------------
# Orientation and pin edges
#------------------------------------------------------------------------------

# The side of a macro that carries its signal pins, in the placed orientation
proc pin_side {inst} {
  set bbox [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] - [$bbox xMin] < [$bbox xMax] - [$box xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}

set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  set unit   [instance_unit [$inst getName]]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$unit eq $distance_unit} {
    if {$orient ne "R0"} {
      lappend bad "[$inst getName] $orient"
    }
    continue
  }
  set partner ""
  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {[near $oy0 $y0] && (($orient eq "R0" && [near $ox0 $x1 0.06]) || ($orient eq "MY" && [near $ox1 $x0 0.06]))} {
      set partner $other
    }
  }
  set wanted [expr {$orient eq "R0" ? "MY" : "R0"}]
  if {$orient ni {R0 MY} || $partner eq "" || [$partner getOrient] ne $wanted} {
    lappend bad "[$inst getName] $orient"
  }
}
result [expr {![llength $bad]}] macro_orientation "64x21 in back-to-back R0 and MY pairs, 64x28 in R0; bad: [lrange $bad 0 1]"

# Free core beside each pin edge: no macro halo and no core edge within the
# pin channel
set bad {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  if {$side eq "mixed"} {
    lappend bad "[$inst getName] mixed"
    continue
  }
  set edge [expr {$side eq "west" ? $x0 : $x1}]
  set free [expr {$side eq "west" ? $edge - $core_x0 : $core_x1 - $edge}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $y0 < $oy1} {
      if {$side eq "west" && $ox1 <= $edge + 0.001} {
        set free [expr {min($free, $edge - $ox1 - $macro_halo)}]
      } elseif {$side eq "east" && $ox0 >= $edge - 0.001} {
        set free [expr {min($free, $ox0 - $edge - $macro_halo)}]
      }
    }
  }
  if {$free < $pin_channel + $macro_halo} {
    lappend bad [format "%s %.1f um" [$inst getName] $free]
  }
}
result [expr {![llength $bad]}] pin_edges_open "at least $pin_channel um of core beside every pin edge; short: [lrange $bad 0 1]"

#------------------------------------------------------------------------------
# Rows and taps
#------------------------------------------------------------------------------

set short 0
set untapped 0
set tapped {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $tap_row_min} {
    incr short
  }
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
result [expr {$short == 0 && $untapped == 0}] rows_tapped "$short rows under $tap_row_min um, $untapped rows without a tap"

#------------------------------------------------------------------------------
# Utilization and density
#------------------------------------------------------------------------------

set used 0.0
set cells_in [dict create]
foreach region $regions {
  lassign [region_box $region] x0 y0 x1 y1
  dict set free_in $region [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict set cells_in $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lassign [halo_box $inst] hx0 hy0 hx1 hy1
    foreach region $regions {
      lassign [region_box $region] x0 y0 x1 y1
      set overlap [expr {max(0, min($x1, $hx1) - max($x0, $hx0)) * max(0, min($y1, $hy1) - max($y0, $hy0))}]
      dict set free_in $region [expr {[dict get $free_in $region] - $overlap}]
    }
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  foreach region $regions {
    lassign [region_box $region] rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1} {
      dict set cells_in $region [expr {[dict get $cells_in $region] + $area}]
    }
  }
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
result [expr {$utilization <= 70}] utilization [format "%.1f%% of the core, at most 70%%" $utilization]

set shares {}
set bad {}
foreach region $regions {
  set density [expr {100 * [dict get $cells_in $region] / [dict get $free_in $region]}]
  lappend shares [format "%s %.1f%%" $region $density]
  if {$density > 70} {
    lappend bad $region
  }
}
result [expr {![llength $bad]}] region_density "[join $shares {, }], each at most 70%"

# Regions along x, in data flow order, covering the core
set edge $core_x0
set ok 1
foreach region $regions {
  lassign [region_box $region] x0 y0 x1 y1
  if {![near $x0 $edge] || ![near $y0 $core_y0] || ![near $y1 $core_y1]} {
    set ok 0
  }
  set edge $x1
}
result [expr {$ok && [near $edge $core_x1]}] regions "west, center and east side by side over the core"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns [$box xMin]] [microns [$box xMax]]]
}

set bad {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  set place [pin_place [$bterm getName]]
  if {$place eq ""} {
    lappend bad "[$bterm getName] unplaced"
    continue
  }
  lassign $place layer x y xmin xmax
  set side [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
  set on_edge [expr {$side eq "west" ? [near $xmin $die_x0] : [near $xmax $die_x1]}]
  if {$layer ne $pin_layer || !$on_edge} {
    lappend bad "[$bterm getName] $layer"
  }
}
result [expr {![llength $bad]}] pin_sides "inputs west, outputs east, on $pin_layer; bad: [lrange $bad 0 2]"

proc in_order {name width} {
  set last -1e9
  for {set i 0} {$i < $width} {incr i} {
    set y [lindex [pin_place "$name\[$i\]"] 2]
    if {$y eq "" || $y <= $last} {
      return 0
    }
    set last $y
  }
  return 1
}

set bad {}
foreach {bus width} {in_data 80 out_data 48 scan_in 8 scan_out 8} {
  if {![in_order $bus $width]} {
    lappend bad $bus
  }
}
result [expr {![llength $bad]}] pin_order "buses in bit order, bit 0 to the south; bad: $bad"

# clk enters on the north edge on its own layer, above the flops' centre of
# mass, within the spread of the floorplan's estimate of it
lassign [pin_place clk] clock_layer clock_x clock_y
set flop_x 0.0
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop_x [expr {$flop_x + [microns [lindex [$inst getLocation] 0]]}]
    incr flop_count
  }
}
set flop_x [expr {$flop_count ? $flop_x / $flop_count : 0.0}]
result [expr {$clock_layer eq $clock_pin_layer && $clock_y > $die_y1 - 0.5 && abs($clock_x - $flop_x) < 10.0}] clock_pin \
  [format "clk on %s at x %.3f, y %.3f; flops' centre at x %.3f" $clock_layer $clock_x $clock_y $flop_x]

set span_low  [lindex [pin_place "in_data\[0\]"] 2]
set span_high [lindex [pin_place "in_data\[79\]"] 2]
set bad {}
foreach name {in_valid in_type rst_n scan_en} {
  set y [lindex [pin_place $name] 2]
  if {$y < [lindex [pin_place "scan_in\[0\]"] 2] || $y > $span_high} {
    lappend bad $name
  }
}
result [expr {![llength $bad]}] control_pins "control and scan inputs beside the samples; apart: $bad"

#------------------------------------------------------------------------------
# Held M7 bands
#------------------------------------------------------------------------------

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $held_layer} {
    lappend bands [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set ok [expr {[llength $bands] == [llength $held_centres]}]
foreach band $bands centre $held_centres {
  if {$band eq "" || $centre eq ""} {
    set ok 0
    continue
  }
  lassign $band x0 y0 x1 y1
  set width [expr {$held_width * $core_width}]
  if {![near [expr {($x0 + $x1) / 2}] [expr {$core_x0 + $centre * $core_width}] 0.01] \
      || ![near [expr {$x1 - $x0}] $width 0.01] || $y0 > $core_y0 + 0.001 || $y1 < $core_y1 - 0.001} {
    set ok 0
  }
}
result $ok held_bands "[llength $bands] $held_layer blockages, 1/12 of the core wide at 1/8, 3/8, 5/8, 7/8, full core height"

# No supply strap of the engine on M7 inside a held band
set crossing 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $held_layer} {
        continue
      }
      set strap [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      foreach band $bands {
        if {[overlaps $strap $band]} {
          incr crossing
        }
      }
    }
  }
}
result [expr {$crossing == 0}] held_bands_free "$crossing $held_layer straps inside the bands"

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        incr above
      }
    }
  }
}
set supply_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && $supply_layers eq {M8 M9}}]
result [expr {$above == 0 && $supply_ok}] routing_layers "signal $min_routing_layer to $max_routing_layer, supply on $supply_layers, $above signal shapes above"

set pins_on {}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins_on [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $pins_on] && [lsort -unique $pins_on] eq "M9"}] supply_pins "[llength $pins_on] supply pin shapes on [lsort -unique $pins_on]"

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

proc is_scan {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan flop whose SI the net reaches through buffers and inverters, and
# the inversions on the way
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan $inst]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}

# SE pins that scan_en reaches through buffers
set enabled 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set enable_bad [expr {$scan_flops - $enabled}]
result [expr {$plain == 0 && $scan_flops > 0}] full_scan "$scan_flops scan flops, $plain flops without scan"

# Flops whose D comes from rst_n through buffers and inverters only
set first_stages {}
set queue [list [[$block findBTerm rst_n] getNet]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
result [expr {[llength $first_stages] == 1}] synchronizer "[llength $first_stages] first stage found from rst_n"

set lengths {}
set on_chains 0
set chain_bad {}
set polarities {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set last ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend chain_bad "$chain forks"
      }
      break
    }
    lassign [lindex $next 0] inst stage_inversions
    incr length
    incr inversions [expr {$stage_inversions + 1}]
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_bad "$chain loops"
      break
    }
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_bad "$chain open"
  } elseif {$last in $first_stages} {
    lappend chain_bad "$chain ends on the first synchronizer stage"
  }
  lappend lengths $length
  lappend polarities [expr {$inversions % 2 ? "inverting" : "true"}]
  incr on_chains $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {![llength $chain_bad]}] scan_chains "$scan_chains chains from scan_in to scan_out; faults: $chain_bad"
result [expr {$spread <= 1}] scan_lengths "lengths [join $lengths ,], spread $spread"
result [expr {$on_chains == $scan_flops}] scan_coverage "$on_chains of $scan_flops scan flops on a chain"
result [expr {$enable_bad == 0}] scan_enable "$enable_bad scan flops whose SE scan_en does not reach"
puts "INFO  chain polarity: [join $polarities ,]"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

verdict
