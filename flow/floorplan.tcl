#==============================================================================
# floorplan.tcl
# Outline, regions, macros, pins, held bands and taps
#==============================================================================

source flow/common.tcl
source flow/report.tcl

read_technology
read_corners
read_verilog $build/synth.v
link_design eq_engine
read_sdc constraints/func.sdc

# The synthesis buffers go, and repair buffers the placed netlist afresh
remove_buffers

set units [netlist_units $build/synth.v]
load_units $units
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Areas from the netlist
#------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach region $regions {
  set region_cells($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [instance_unit [$inst getName]]
  if {[info exists region_of_unit($unit)]} {
    set region $region_of_unit($unit)
    set region_cells($region) [expr {$region_cells($region) + $area}]
  }
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Core and die are both 2:1, because the x margin is twice the y margin. The
# core height is an even number of rows, so that the rails pair up
set row_height  0.27
set site_width  0.054
set rows        $core_rows
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$die_aspect * $core_height}]
set margin_y    [expr {$margin_rows * $row_height}]
set margin_x    [expr {2 * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------

proc footprint {master} {
  global macro_halo
  set width  [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
  set height [expr {[microns [$master getHeight]] + $macro_halo}]
  return [expr {$width * $height}]
}

proc unit_macros {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [instance_unit [$inst getName]] eq $unit} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Each region gets the same cell density: its width holds its cells at the
# common density plus the footprint of its macros with their halos
set sample_macros   [unit_macros $sample_unit]
set symbol_macros   [unit_macros $symbol_unit]
set distance_macros [unit_macros $distance_unit]

set region_macros(west)   $sample_macros
set region_macros(center) $distance_macros
set region_macros(east)   $symbol_macros

set blocked_total 0.0
set cells_total   0.0
foreach region $regions {
  set blocked($region) 0.0
  foreach inst $region_macros($region) {
    set blocked($region) [expr {$blocked($region) + [footprint [$inst getMaster]]}]
  }
  set blocked_total [expr {$blocked_total + $blocked($region)}]
  set cells_total   [expr {$cells_total + $region_cells($region)}]
}
set density [expr {$cells_total / ($core_width * $core_height - $blocked_total)}]

set edge $core_x0
foreach region $regions {
  set width [expr {($region_cells($region) / $density + $blocked($region)) / $core_height}]
  set east  [expr {$region eq [lindex $regions end] ? $core_x1 : $edge + round($width / $site_width) * $site_width}]
  set region_x0($region) $edge
  set region_x1($region) $east
  odb::dbStringProperty_create $block region_$region [list $edge $core_y0 $east $core_y1]
  set edge $east
}
odb::dbStringProperty_create $block unit_map $units

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# Macros sit on the M4 track grid, so that their pins are on track
set track_pitch 0.048

proc place_macro_at {inst x y orient} {
  global site_width track_pitch core_y0 core_y1
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$y + $height >= $core_y1} {
    set y [expr {floor(($core_y1 - $height) / $track_pitch) * $track_pitch}]
  } else {
    set y [expr {ceil($y / $track_pitch) * $track_pitch}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  if {abs([microns [$bbox xMin]] - $x) > 0.001 || abs([microns [$bbox yMin]] - $y) > 0.001} {
    error "[$inst getName] landed at [microns [$bbox xMin]] [microns [$bbox yMin]], not $x $y"
  }
}

# A pair stands back to back: R0 has its pins on the west edge and MY on the
# east edge, so both pin edges face open core
proc place_pair {pair x edge} {
  global core_y0 core_y1 site_width
  lassign $pair west east
  set width  [microns [[$west getMaster] getWidth]]
  set height [microns [[$west getMaster] getHeight]]
  set y [expr {$edge eq "south" ? $core_y0 : $core_y1 - $height}]
  place_macro_at $west $x $y R0
  set x [microns [[$west getBBox] xMax]]
  place_macro_at $east [expr {ceil($x / $site_width - 0.001) * $site_width}] $y MY
}

proc pairs {macros} {
  set found {}
  foreach {first second} $macros {
    lappend found [list $first $second]
  }
  return $found
}

# Sample delay: two pairs on each edge, spread over the west region
set sample_pairs [pairs $sample_macros]
set pair_width   [expr {2 * [microns [[[lindex $sample_macros 0] getMaster] getWidth]] + $site_width}]
set half         [expr {[llength $sample_pairs] / 2}]
set region_width [expr {$region_x1(west) - $region_x0(west)}]
for {set i 0} {$i < $half} {incr i} {
  set centre [expr {$region_x0(west) + (2 * $i + 1) * $region_width / (2 * $half)}]
  set x      [expr {$centre - $pair_width / 2}]
  place_pair [lindex $sample_pairs $i]           $x south
  place_pair [lindex $sample_pairs [expr {$i + $half}]] $x north
}

# Symbol delay: one pair on each edge. The east pin edge keeps a full tap row
# to the core edge
set symbol_pairs [pairs $symbol_macros]
set symbol_x [expr {min(($region_x0(east) + $region_x1(east) - $pair_width) / 2,
                        $core_x1 - $macro_halo - $macro_row - $pair_width)}]
place_pair [lindex $symbol_pairs 0] $symbol_x south
place_pair [lindex $symbol_pairs 1] $symbol_x north

# Distance lines: a stacked column of three on each edge at the east end of
# the center region, pins west towards the window sums. Its back keeps a full
# tap row to the symbol pairs
set distance_width  [microns [[[lindex $distance_macros 0] getMaster] getWidth]]
set distance_height [microns [[[lindex $distance_macros 0] getMaster] getHeight]]
set distance_x [expr {min($region_x1(center), $symbol_x - 2 * $macro_halo - $macro_row) - $distance_width}]
set half [expr {[llength $distance_macros] / 2}]
place_macro_at [lindex $distance_macros 0]     $distance_x [expr {$core_y1 - $distance_height}] R0
place_macro_at [lindex $distance_macros $half] $distance_x $core_y0 R0
set north_y [microns [[[lindex $distance_macros 0] getBBox] yMin]]
set south_y [microns [[[lindex $distance_macros $half] getBBox] yMin]]
for {set i 1} {$i < $half} {incr i} {
  place_macro_at [lindex $distance_macros $i] $distance_x [expr {$north_y - $i * ($distance_height + $stack_gap)}] R0
  place_macro_at [lindex $distance_macros [expr {$i + $half}]] $distance_x [expr {$south_y + $i * ($distance_height + $stack_gap)}] R0
}

# The halo of an instance holds its widths on each side
foreach inst [concat $sample_macros $symbol_macros $distance_macros] {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Scan chains take horizontal bands of equal flop count, south to north, so
# each chain's scan_in and scan_out sit at the middle of its band
proc with_scan_pins {pins scan_name count edge_y0 edge_y1} {
  set total [expr {[llength $pins] + $count}]
  set slots {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set slot [expr {int(round(($chain + 0.5) * $total / double($count) - 0.5))}]
    lappend slots $slot "$scan_name\[$chain\]"
  }
  set placed {}
  set next 0
  for {set slot 0} {$slot < $total} {incr slot} {
    if {[dict exists $slots $slot]} {
      lappend placed [dict get $slots $slot]
    } else {
      lappend placed [lindex $pins $next]
      incr next
    }
  }
  return $placed
}

proc place_edge {pins x edge_y0 edge_y1} {
  global track_pitch pin_layer pin_length
  set step [expr {floor(($edge_y1 - $edge_y0) / [llength $pins] / $track_pitch) * $track_pitch}]
  set from [expr {($edge_y0 + $edge_y1 - ([llength $pins] - 1) * $step) / 2}]
  set from [expr {round(($from - 0.012) / $track_pitch) * $track_pitch + 0.012}]
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$from + $index * $step}]] \
              -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
  }
}

# West, south to north: the lower half of the samples, the beat controls,
# reset and scan enable at mid-height, the upper half of the samples
set west_pins [concat [lrange [bus in_data 80] 0 39] in_valid in_type rst_n scan_en [lrange [bus in_data 80] 40 79]]
set east_pins [concat [lrange [bus out_data 48] 0 23] out_valid out_type [lrange [bus out_data 48] 24 47]]
place_edge [with_scan_pins $west_pins scan_in  $scan_chains $core_y0 $core_y1] 0           $core_y0 $core_y1
place_edge [with_scan_pins $east_pins scan_out $scan_chains $core_y0 $core_y1] $die_width  $core_y0 $core_y1

# The clock enters on the north edge above the flops' centre of mass, taken
# from each region's centre weighted by its flop count, so that the run from
# the pin to the tree's root is short. M5 runs north to south, on the same
# 48 nm track grid as M4
set flop_count 0
set flop_x     0.0
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [instance_unit [$inst getName]]
  if {[info exists region_of_unit($unit)]} {
    set region $region_of_unit($unit)
    set flop_x [expr {$flop_x + ($region_x0($region) + $region_x1($region)) / 2}]
    incr flop_count
  }
}
set clock_x [expr {round(($flop_x / $flop_count - 0.012) / $track_pitch) * $track_pitch + 0.012}]
set clock_width [microns [[[ord::get_db_tech] findLayer $clock_pin_layer] getWidth]]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_height] \
          -pin_size [list $clock_width $pin_length] -force_to_die_boundary
puts [format "clk pin at x %.3f um on the north edge, from %d flops" $clock_x $flop_count]

#------------------------------------------------------------------------------
# Held M7 bands
#------------------------------------------------------------------------------

# Buses of the chip cross the engine north to south in these bands, so no
# wire of the engine may use M7 there
set held [[ord::get_db_tech] findLayer $held_layer]
foreach centre $held_centres {
  set x [expr {$core_x0 + $centre * $core_width}]
  set half_width [expr {$held_width * $core_width / 2}]
  odb::dbObstruction_create $block $held [dbu [expr {$x - $half_width}]] [dbu $core_y0] \
                                         [dbu [expr {$x + $half_width}]] [dbu $core_y1]
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell \
  -distance      $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage floorplan

set report [open $build/floorplan.rpt w]
puts $report [format "%-24s %8.3f x %8.3f um, aspect %.4f" die $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "%-24s %8.3f x %8.3f um at %.3f, %.3f" core $core_width $core_height $core_x0 $core_y0]
puts $report [format "%-24s %8.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %8.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %8.1f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %8.1f %%" "density of every region" [expr {100 * $density}]]
puts $report ""
puts $report [format "%-8s %10s %10s %8s %12s" region "x from" "x to" "share" "cells (um2)"]
foreach region $regions {
  puts $report [format "%-8s %10.3f %10.3f %7.1f%% %12.1f" $region $region_x0($region) $region_x1($region) \
    [expr {100 * ($region_x1($region) - $region_x0($region)) / $core_width}] $region_cells($region)]
}
puts $report ""
puts $report [format "%-64s %-16s %-4s %9s %9s" macro master orient x y]
foreach inst [concat $sample_macros $distance_macros $symbol_macros] {
  set bbox [$inst getBBox]
  puts $report [format "%-64s %-16s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$bbox xMin]] [microns [$bbox yMin]]]
}
close $report
puts [exec cat $build/floorplan.rpt]

save_picture floorplan
