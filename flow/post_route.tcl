#==============================================================================
# post_route.tcl
# Repair and local reroute on a routed database
#==============================================================================

#------------------------------------------------------------------------------
# Routed parasitics
#------------------------------------------------------------------------------

# Extraction rewrites the wires of the session's database and drops the
# router's patches, so a database that is still to be routed or written is
# extracted by a separate openroad process
proc extract_separately {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads [thread_count] flow/extract.tcl >@ stdout 2>@ stderr
}

#------------------------------------------------------------------------------
# Netlist snapshot
#------------------------------------------------------------------------------

# Master, location and status of every instance, and the pins of every net
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $instances $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Filler and tap cells are physical only and are not counted
proc is_logic_instance {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

# The Vt flavours of a cell share outline and pin shapes, so a swap between
# them leaves every wire connected and needs no reroute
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

proc same_footprint {master_name inst} {
  global footprint_of
  set other [$inst getMaster]
  if {$master_name eq [$other getName]} {
    return 1
  }
  foreach master [list [[ord::get_db] findMaster $master_name] $other] {
    if {![info exists footprint_of([$master getName])]} {
      set footprint_of([$master getName]) [list [$master getWidth] [pin_shapes $master]]
    }
  }
  return [expr {$footprint_of($master_name) eq $footprint_of([$other getName])}]
}

# Instances added, resized, moved and removed against a snapshot
proc instance_changes {snapshot} {
  lassign $snapshot instances
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set swapped {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![is_logic_instance $inst]} {
      continue
    }
    if {![dict exists $instances $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $instances $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      if {[same_footprint $master $inst]} {
        lappend swapped $inst
      } else {
        lappend resized $inst
      }
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  set removed {}
  dict for {name entry} $instances {
    if {![dict exists $present $name] && ![regexp {^(FILLER|TAPCELL|DECAP)} [lindex $entry 0]]} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized swapped $swapped moved $moved removed $removed]
}

# Nets that are new, whose pins changed, or that reach a changed instance
proc touched_nets {snapshot changes} {
  lassign $snapshot instances nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  # A cell swapped to another Vt keeps the router's access points of its old
  # master, and the router stopped with DRT-1231 on such a pin (r16): its data
  # nets are routed again, which gives their pins new access points
  foreach kind {added resized moved swapped} {
    foreach inst [dict get $changes $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ($kind eq "swapped" && [is_clock_net $net])} {
          continue
        }
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

#------------------------------------------------------------------------------
# Held clock tree
#------------------------------------------------------------------------------

# Clock nets and their drivers are marked do-not-touch during the repair, so
# that the tree stays as built. Objects that were held already stay held
proc hold_clock_tree {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [is_clock_net $net]} {
      lappend held $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend held [$iterm getInst]
        }
      }
    }
  }
  set held [lsort -unique [lmap object $held {expr {[$object isDoNotTouch] ? [continue] : $object}}]]
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Nets that the edits touched. An edit that reached a clock net stops the stage
proc touched_data_nets {snapshot changes stage} {
  set touched [touched_nets $snapshot $changes]
  set clock_touched [lmap name [dict keys $touched] {
    expr {[is_clock_net [dict get $touched $name]] ? $name : [continue]}
  }]
  if {[llength $clock_touched]} {
    error "the $stage touched clock nets: [lrange $clock_touched 0 9]"
  }
  puts [format "Cells added %d, resized %d, swapped %d, moved %d, removed %d; nets touched %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes swapped]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]] [dict size $touched]]
  foreach kind {resized swapped} {
    puts "Cells $kind: [lmap inst [lrange [dict get $changes $kind] 0 19] {$inst getName}]"
  }
  return $touched
}

# Change counts for a stage summary
proc change_figures {changes} {
  return [list \
    cells_added      [llength [dict get $changes added]] \
    cells_resized    [llength [dict get $changes resized]] \
    cells_vt_swapped [llength [dict get $changes swapped]] \
    cells_moved      [llength [dict get $changes moved]] \
    cells_removed    [llength [dict get $changes removed]]]
}

#------------------------------------------------------------------------------
# Setup repair
#------------------------------------------------------------------------------

# Buffering, buffer removal and cloning build their trees from the open
# incremental global route. A net whose route reaches only some of its pins
# stops the repair with RSZ-0074, and buffer removal then crashed on the same
# net, so the repair runs again with sizing and pin swaps alone
proc routed_setup_repair {margin args} {
  if {[catch {repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "Setup repair stopped on RSZ-0074, repeated with sizing and pin swaps alone"
    repair_timing -setup -setup_margin $margin -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning {*}[lsearch -all -inline -not -exact $args -skip_buffer_removal]
  }
}

#------------------------------------------------------------------------------
# Local legalization
#------------------------------------------------------------------------------

# Cells that kept their master or footprint are locked, so that only new
# and resized cells move; the status is restored afterwards
proc legalize_changed {snapshot max_displacement} {
  lassign $snapshot instances
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name]
        && [same_footprint [lindex [dict get $instances $name] 0] $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $max_displacement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
}

#------------------------------------------------------------------------------
# Frozen wiring
#------------------------------------------------------------------------------

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The shapes of a routed wire. The router writes back every wire in the
# regions that it works on, so an unchanged net can come out in another
# encoding, and wires are compared by their shapes
proc wire_shapes {wire} {
  set shapes {}
  set iterator   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getVia] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return [lsort -unique $shapes]
}

# Outline, pins, macros, clock tree cells, every clock net's wire and every
# special wire of a block, as text
proc frozen_wiring {block} {
  set wiring [dict create]
  set outline {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  dict set wiring outline $outline
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set wiring pin:[$bterm getName] [lsort $boxes]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_clock_net [$iterm getNet]]} {
        set clock_driver 1
      }
    }
    if {[$master isBlock] || $clock_driver} {
      dict set wiring cell:[$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      set boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set layer [[$box getTechLayer] getName]
          } elseif {[$box getTechVia] ne "NULL"} {
            set layer [[$box getTechVia] getName]
          } else {
            set layer [[$box getBlockVia] getName]
          }
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set wiring special:[$net getName] [lsort $boxes]
    } elseif {[is_clock_net $net]} {
      set wire [$net getWire]
      dict set wiring clock:[$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    }
  }
  return $wiring
}

# Compares the clock wires and special wires of two databases on disk, and
# reports the nets that differ
proc compare_frozen_wiring {before_file after_file} {
  set wiring {}
  foreach file [list $before_file $after_file] {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    lappend wiring [frozen_wiring [[$database getChip] getBlock]]
    odb::dbDatabase_destroy $database
  }
  lassign $wiring before after
  set differ {}
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $key] || ![dict exists $after $key]
        || [dict get $before $key] ne [dict get $after $key]} {
      lappend differ $key
    }
  }
  set clock_nets   [llength [lsearch -all [dict keys $before] clock:*]]
  set special_nets [llength [lsearch -all [dict keys $before] special:*]]
  set cells        [llength [lsearch -all [dict keys $before] cell:*]]
  set pins         [llength [lsearch -all [dict keys $before] pin:*]]
  puts [format "Frozen objects: outline, %d pins, %d macro and clock cells, %d clock nets, %d special nets compared, %d differ" \
    $pins $cells $clock_nets $special_nets [llength $differ]]
  return [list $clock_nets $special_nets $differ]
}

#------------------------------------------------------------------------------
# Clock wiring held during routing
#------------------------------------------------------------------------------

# The detailed router rips up every net in the region of a marker, clock
# nets too: the ECO of r17 rewired two clock leaf nets although no edit
# reached them, and neither a do-not-touch mark nor a FIXED wire type keeps
# them. While the router runs, each clock net is held as special wiring: its
# own wire is detached and kept, and its shapes stand in as special wires,
# which the router never rips up. Segments keep their exact rectangles
# (a shape type other than NONE gives them no end extension) and vias their
# origins
proc hold_clock_wiring {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![is_clock_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set parts [wire_parts $wire]
    odb::dbWire_detach $wire
    $net clearGuides
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach part $parts {
      lassign $part kind object x1 y1 x2 y2
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object $x1 $y1 STRIPE
      } else {
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
    lappend held $net $wire
  }
  puts "Clock nets held as special wiring while routing: [expr {[llength $held] / 2}]"
  return $held
}

# The special wires go and each kept wire is attached to its net again
proc release_clock_wiring {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
}

# The segments of a wire as layer and rectangle, and its vias as via and
# origin
proc wire_parts {wire} {
  set parts {}
  set iterator   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend parts [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      if {[$shape getTechVia] eq "NULL"} {
        error "a clock wire holds a generated via, which the held wiring does not carry"
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      lappend parts [list via [$shape getTechVia] [$point getX] [$point getY]]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $parts
}

# The router keeps the access points that it found on the routed base, and
# cells that the ECO added or swapped have none. With clock nets held as
# special wiring, that mixed catalogue crashed the router as it wrote the
# access points back (signal 11 in dbITerm::setAccessPoint, in a trial on
# r17's ECO). The catalogue is cleared, so that the router finds the access
# of every pin again; no shape changes
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < [llength [$mpin getPinAccess]]} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Length and shape count of every routed signal wire, to count the nets
# that the router changed beyond those it was given
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

proc changed_wires {before} {
  set changed {}
  dict for {name signature} [wire_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

#------------------------------------------------------------------------------
# Local reroute
#------------------------------------------------------------------------------

# Global route of the dirty nets, then the detailed router on every signal
# net left without a wire. The router keeps the wires that it finds and
# routes only the nets without one, and the regions of its markers. With
# hold_clocks, the clock nets are held as special wiring while it runs
proc reroute_touched {touched report_prefix {hold_clocks 0}} {
  global build
  global_route -end_incremental -congestion_report_file $build/$report_prefix.congestion.rpt

  # The incremental global route destroys the wires of the nets that it
  # marked dirty; nets touched without its notice lose theirs here
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set unrouted [unrouted_nets]
  puts [format "Nets to route: %d, of which %d touched by the repair" [llength $unrouted] [dict size $touched]]
  if {$hold_clocks} {
    set held [hold_clock_wiring]
    clear_pin_access
  }

  # A pin without access point (DRT-1231) on a net that the repair did not
  # touch stops the router: that net loses its wire as well and the routing
  # runs again. The router's messages are captured to find the pin
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route \
      -output_drc           $build/$report_prefix.drc.rpt \
      -drc_report_iter_step 5 \
      -verbose              1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [dict create]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+)} $messages] {
      dict set pins $pin 1
    }
    if {$attempt >= 3 || ![dict size $pins]} {
      error $message
    }
    foreach pin [dict keys $pins] {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set net  [[$inst findITerm [file tail $pin]] getNet]
      if {[is_clock_net $net]} {
        error "$message on the clock net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend unrouted [$net getName]
      puts "DRT-1231 on $pin: net [$net getName] is routed again"
    }
  }
  if {$hold_clocks} {
    release_clock_wiring $held
  }
  return $unrouted
}

# Signal nets with pins on two or more terminals and no wire
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
