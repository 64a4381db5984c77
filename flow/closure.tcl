#==============================================================================
# closure.tcl
# Timing repair and reroute on the routed database
#==============================================================================

source flow/common.tcl
source flow/report.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set setup_margin 5
set hold_margin  5

load_stage route
load_units
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_mode func

#------------------------------------------------------------------------------
# Routed parasitics
#------------------------------------------------------------------------------

proc extract_routed {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

define_process_corner -ext_model_index 0 X
extract_routed closure_before
set before [timing_report closure_before]
puts "Before repair: $before"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Master and location of every cell, to find what the repair touched
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_modes $setup_margin $hold_margin

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]

#------------------------------------------------------------------------------
# Nets to reroute
#------------------------------------------------------------------------------

# Nets on a changed cell, and nets named in the router's last markers
set reroute {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

set marked 0
if {[file exists $build/route.drc.rpt]} {
  set report [open $build/route.drc.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regsub {^net:} $source {} name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
        dict set reroute $name $net
        incr marked
      }
    }
  }
  close $report
}

dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "Cells changed %d, nets rerouted %d (%d from markers)" [llength $changed] [dict size $reroute] $marked]

global_route -end_incremental -congestion_report_file $build/closure.congestion.rpt

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

detailed_route \
  -output_drc           $build/closure.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
if {[check_antennas -report_file $build/closure.antenna.rpt]} {
  repair_antennas
  detailed_route \
    -output_drc           $build/closure.drc.rpt \
    -verbose              1
  check_antennas -report_file $build/closure.antenna.rpt
}

write_stage closure

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

extract_routed closure_after
set summary [timing_report closure]
lappend summary cells_changed [llength $changed] nets_rerouted [dict size $reroute]
lappend summary utilization_pct [utilization_pct]
lappend summary slvt_pct [slvt_pct]
lappend summary hold_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)hold[0-9]+$}]]
stage_summary closure $summary
