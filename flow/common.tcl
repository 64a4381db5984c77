#==============================================================================
# common.tcl
# Libraries, corners and unit lookup for every stage
#==============================================================================

source flow/settings.tcl

set build    $::env(BUILD)
set platform $::env(PLATFORM_DIR)

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT {}} $vt]
}

proc read_technology {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Slow corner for setup, fast corner for hold. The SRAM views are typical
# only and serve both
proc read_corners {} {
  global platform vt_tags
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {stage} {
  global build platform
  read_corners
  read_db $build/$stage.odb
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  source flow/parasitics.tcl
}

# Each read replaces every clock, delay, case and exception of the other
# mode, since both SDC files set the same items. set_load on a port whose
# net has parasitics crashes OpenSTA, so it is skipped on a second read;
# both modes set the same loads
proc read_mode {mode} {
  rename set_load ::flow_set_load
  proc ::set_load {args} {}
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  rename ::set_load ""
  rename ::flow_set_load ::set_load
  if {$failed} {
    error $message
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The SRAM clock pins carry the repair's hold uncertainty, which binds the
# hold checks at the SRAM inputs alone. It stays set until released, since
# reading a mode leaves uncertainty on pins as it was
proc sram_clock_pins {} {
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  if {![llength $srams]} {
    error "no SRAM instance to guard"
  }
  return [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
}

proc guard_sram_hold {} {
  set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
}

proc release_sram_hold {} {
  unset_clock_uncertainty -hold [sram_clock_pins]
}

# Hold repair in the mode that is read, with the SRAM inputs guarded
proc repair_hold {hold_margin} {
  guard_sram_hold
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  release_sram_hold
}

# Setup and hold in the functional mode, then hold of the shift paths in
# scan shift, where scan_en selects the scan inputs
proc repair_modes {setup_margin hold_margin} {
  read_mode func
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold $hold_margin
  read_mode shift
  repair_hold $hold_margin
  read_mode func
}

# Mirroring for wire length, in a fixed order. optimize_mirroring keeps its
# net boxes by address and sorts them with an unstable sort, so that two runs
# from one database mirror different cells, and routing then differs across
# the die (ninth-pass record, runs r44 and r45). This pass applies the same
# rule in the database's own order: the nets of at most 100 pins, by falling
# half-perimeter, give as candidates each movable core cell with a pin on the
# edge of their box; a candidate is mirrored about its vertical axis where the
# summed half-perimeter of its nets does not grow
proc mirror_for_wirelength {} {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX}

  set order {}
  set boxes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    dict set boxes $net $hpwl
    lappend order [list $hpwl [llength $order] $net $box]
  }
  set before 0
  foreach hpwl [dict values $boxes] {
    incr before $hpwl
  }

  # lsort is a merge sort, so nets of equal length keep the database's order
  set candidates {}
  set seen [dict create]
  foreach item [lsort -integer -decreasing -index 0 $order] {
    lassign $item hpwl index net box
    set edges [list [$box xMin] [$box xMax]]
    set rows  [list [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x in $edges || $y in $rows)} {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $boxes $net] && $net ni $nets} {
        lappend nets $net
      }
    }
    set old 0
    foreach net $nets {
      incr old [dict get $boxes $net]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set new 0
    set lengths {}
    foreach net $nets {
      set box [$net getTermBBox]
      set hpwl [expr {[$box dx] + [$box dy]}]
      lappend lengths $hpwl
      incr new $hpwl
    }
    if {$new > $old} {
      $inst setLocationOrient $orient
    } else {
      foreach net $nets hpwl $lengths {
        dict set boxes $net $hpwl
      }
      incr mirrored
    }
  }

  set after 0
  foreach hpwl [dict values $boxes] {
    incr after $hpwl
  }
  puts [format "mirror_for_wirelength: %d candidates, %d mirrored, half-perimeter %.1f um to %.1f um (%+.2f%%)" \
    [llength $candidates] $mirrored [microns $before] [microns $after] \
    [expr {100.0 * ($after - $before) / max($before, 1)}]]
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
}

#------------------------------------------------------------------------------
# Units
#------------------------------------------------------------------------------

# The unit of an instance is the module of its top-level instance, read from
# the synthesized netlist and kept in the database from the floorplan on
proc netlist_units {netlist} {
  set units {}
  set inside 0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^module eq_engine\(} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s+\\?(eq_[a-z_0-9]+)\S*\s+(\S+)\s+\($} $line -> unit child]} {
      dict set units [string map {\\ {}} $child] $unit
    }
  }
  close $file
  return $units
}

proc instance_unit {name} {
  global unit_of_child
  set child [string map {\\ {}} [lindex [split $name /] 0]]
  if {[info exists unit_of_child($child)]} {
    return $unit_of_child($child)
  }
  return ""
}

proc load_units {{units ""}} {
  global unit_of_child region_of_unit regions region_units
  array unset unit_of_child
  if {$units eq ""} {
    set property [odb::dbStringProperty_find [ord::get_db_block] unit_map]
    if {$property eq "NULL"} {
      error "the database holds no unit map"
    }
    set units [$property getValue]
  }
  array set unit_of_child $units
  foreach region $regions {
    foreach unit $region_units($region) {
      set region_of_unit($unit) $region
    }
  }
}

proc region_box {region} {
  set property [odb::dbStringProperty_find [ord::get_db_block] region_$region]
  if {$property eq "NULL"} {
    error "the database holds no box for region $region"
  }
  return [$property getValue]
}

#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# A macro with its halo, whose box holds the widths on each side
proc halo_box {inst} {
  set bbox [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  }
  return [list [microns [expr {[$bbox xMin] - [$halo xMin]}]] [microns [expr {[$bbox yMin] - [$halo yMin]}]] \
               [microns [expr {[$bbox xMax] + [$halo xMax]}]] [microns [expr {[$bbox yMax] + [$halo yMax]}]]]
}
