#==============================================================================
# closure.tcl
# Setup repair by Vt swap on the routed database
#==============================================================================

source flow/common.tcl
source flow/report.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set setup_margin 5

load_stage route
load_units
set block [ord::get_db_block]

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

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Vt swaps alone, LVT to SLVT on the worst path until it meets the margin:
# the flavours of a cell share its outline and pin shapes, so every wire
# stays connected. Sizing, buffers and hold repair would need the router
# again, which on this database rips up far more than it changes.
# repair_timing's own Vt move crashed here on the routed database
set slow_tag [lindex $vt_tags 0]
set fast_tag SL
set swapped {}
for {set round 0} {$round < 500} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} {
    break
  }
  set changed 0
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
        || ![regsub "_$slow_tag\$" [$master getName] "_$fast_tag" faster]} {
      continue
    }
    set faster [[ord::get_db] findMaster $faster]
    if {$faster eq "NULL"} {
      continue
    }
    # A swap that changed the outline or a pin would leave an open
    if {[$master getWidth] != [$faster getWidth] || [pin_shapes $master] ne [pin_shapes $faster]} {
      error "[$master getName] and [$faster getName] differ in outline or pins"
    }
    $inst swapMaster $faster
    dict set swapped [$inst getName] [$master getName]
    incr changed
  }
  if {!$changed} {
    puts "No LVT cell left on the path to [get_full_name [get_property $path endpoint]]"
    break
  }
}
puts [format "Cells swapped to SLVT: %d in %d rounds" [dict size $swapped] $round]

write_stage closure

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set summary [timing_report closure]
lappend summary cells_swapped [dict size $swapped]
lappend summary slvt_pct [slvt_pct]
stage_summary closure $summary
