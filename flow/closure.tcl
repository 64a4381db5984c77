#==============================================================================
# closure.tcl
# Vt swaps for setup, slew and hold on the routed database
#==============================================================================

source flow/common.tcl
source flow/report.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set setup_margin 5
set hold_margin  2
set max_rounds   500

load_stage route
load_units
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_mode func

#------------------------------------------------------------------------------
# Routed parasitics
#------------------------------------------------------------------------------

# Extraction drops the router's patches from this session's database, so the
# stage writes its swaps into a fresh copy of the routed database instead
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/closure_before.spef
read_spef $build/closure_before.spef
set before [timing_report closure_before]
puts "Before repair: $before"

#------------------------------------------------------------------------------
# Vt swaps
#------------------------------------------------------------------------------

# The flavours of a cell share its outline and pin shapes, so a swap leaves
# every wire connected. Sizing, buffers and hold buffers would need the
# router again, which on this database rips up far more than it changes.
# repair_timing's own Vt move crashed here (signal 11)
set slow_tag [lindex $vt_tags 0]
set fast_tag SL
set swapped {}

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

# Swaps a logic cell from one Vt tag to another, and reports whether it did
proc swap_vt {inst from to} {
  global swapped
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL)} [$master getName]]
      || [regexp {^(clkbuf|sram_clock_buffer)} [$inst getName]]
      || ![regsub "_$from\$" [$master getName] "_$to" other]} {
    return 0
  }
  set other [[ord::get_db] findMaster $other]
  if {$other eq "NULL"} {
    return 0
  }
  if {[$master getWidth] != [$other getWidth] || [pin_shapes $master] ne [pin_shapes $other]} {
    error "[$master getName] and [$other getName] differ in outline or pins"
  }
  $inst swapMaster $other
  dict set swapped [$inst getName] [$other getName]
  return 1
}

proc path_instances {path} {
  set found {}
  foreach point [get_property $path points] {
    lappend found [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
  }
  return [lsort -unique $found]
}

# Setup: LVT to SLVT on the worst path until it meets the margin
set setup_swaps 0
for {set round 0} {$round < $max_rounds} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} {
    break
  }
  set changed 0
  foreach inst [path_instances $path] {
    incr changed [swap_vt $inst $slow_tag $fast_tag]
  }
  incr setup_swaps $changed
  if {!$changed} {
    puts "Setup: no LVT cell left on the path to [get_full_name [get_property $path endpoint]]"
    break
  }
}

# Slew: the driver of every pin over its limit to SLVT
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
foreach pin [slew_violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]] -filter "direction == output"] {
    incr slew_swaps [swap_vt [sta::sta_to_db_inst [get_cells -of_objects $driver]] $slow_tag $fast_tag]
  }
}

# Hold at the fast corner: SLVT to LVT on each violating path, one cell at a
# time, undone where the worst setup slack would fall
# The paths are read before the first swap, which invalidates them
set hold_paths {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -sort_by_slack] {
  if {[get_property $path slack] < $hold_margin} {
    lappend hold_paths [path_instances $path]
  }
}
set hold_swaps 0
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
foreach instances $hold_paths {
  foreach inst $instances {
    if {![swap_vt $inst $fast_tag $slow_tag]} {
      continue
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < min($setup_worst, $setup_margin)} {
      swap_vt $inst $slow_tag $fast_tag
      continue
    }
    incr hold_swaps
  }
}
puts [format "Cells swapped: %d for setup, %d for slew, %d for hold" $setup_swaps $slew_swaps $hold_swaps]

#------------------------------------------------------------------------------
# Closure database
#------------------------------------------------------------------------------

set routed [odb::dbDatabase_create]
odb::read_db $routed $build/route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swapped {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/closure.odb

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set summary [timing_report closure]
lappend summary cells_swapped [dict size $swapped]
lappend summary slvt_pct [slvt_pct]
stage_summary closure $summary
