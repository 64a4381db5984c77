#==============================================================================
# held_wiring.tcl
# Held clock wires as obstructions during ECO routing, and new cells kept
# off them
#==============================================================================

#------------------------------------------------------------------------------
# Clock wire shapes
#------------------------------------------------------------------------------

# Every shape of every clock net's wire on a routing layer at or above a
# level, as layer, rectangle and net name; via shapes carry their via
# layer's metal enclosures
proc clock_wire_boxes {min_level} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![is_clock_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    foreach part [wire_parts [$net getWire]] {
      lassign $part kind object x1 y1 x2 y2
      if {$kind eq "rect"} {
        set shapes [list [list $object $x1 $y1 $x2 $y2]]
      } else {
        set shapes [lmap box [$object getBoxes] {
          list [$box getTechLayer] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
            [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]
        }]
      }
      foreach shape $shapes {
        set layer [lindex $shape 0]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $min_level} {
          lappend boxes [list $layer {*}[lrange $shape 1 4] $name]
        }
      }
    }
  }
  return $boxes
}

# Boxes in bins of a fixed width along x, by layer name, for overlap queries
proc box_bins {boxes bin} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set layer_name [$layer getName]
    for {set index [expr {$x1 / $bin}]} {$index <= $x2 / $bin} {incr index} {
      dict lappend bins $layer_name,$index $box
    }
  }
  return $bins
}

# Binned boxes that overlap a rectangle with a positive area, on one layer
proc overlapping_boxes {bins bin layer_name x1 y1 x2 y2} {
  set found {}
  for {set index [expr {$x1 / $bin}]} {$index <= $x2 / $bin} {incr index} {
    if {![dict exists $bins $layer_name,$index]} {
      continue
    }
    foreach box [dict get $bins $layer_name,$index] {
      lassign $box layer bx1 by1 bx2 by2
      if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
        lappend found $box
      }
    }
  }
  return [lsort -unique $found]
}

#------------------------------------------------------------------------------
# Obstructions while the clock wiring is held
#------------------------------------------------------------------------------

# The router took the held clock wires for free metal at the pins of new
# cells placed under them: in a trial, a new flop's scan enable dropped a
# via onto a leaf's M2 wire, a short that the router did not report and
# layout versus schematic did. While held, every clock wire on M2 and above
# is also an obstruction, which pin access and routing both respect.
#
# The router checks end-of-line keep-out and corner spacing from the ends
# and corners of the wires that it routes, and not from those of the held
# wiring: r53's ECO, which routed every signal net again beside the held
# clock wires, left 8 such items at clock wire ends on M3 and M4 that only
# the sign-off's routing check reported. Each end of a held clock shape on
# M3 and above therefore gets a cap: an obstruction that runs the layer's
# end-of-line keep-out extension beyond the end and behind it, and a few
# nanometres to either side, so that the router keeps its spacing from the
# cap and leaves the neighbouring tracks free at the end. The extensions
# are those of the technology LEF's LEF58_EOLKEEPOUT rules (M3: 0.031 ahead,
# none behind; M4 to M7: 0.048 ahead and behind), which also cover the
# LEF58_CORNERSPACING distances of the same layers. A cap that would reach
# a pin of a cell or macro on its layer is left out, so that no pin loses
# its access.
#
# Caps serve only a route in which every signal net is routed again, as in
# the ECO revision's stage, which sets clock_end_caps. Where signal wires
# stay, those that the base's route laid beside a clock wire's end stand
# within the router's spacing of its cap: a functional ECO run with caps
# began its incremental route with 26,334 markers (r54, stopped)
set clock_end_caps 0
set cap_extension_um {M3 {0.031 0.0} M4 {0.048 0.048} M5 {0.048 0.048} M6 {0.048 0.048} M7 {0.048 0.048}}
set cap_side_um 0.004

proc end_caps {boxes} {
  global cap_extension_um cap_side_um
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set side [expr {round($cap_side_um * $units)}]
  set caps {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set layer_name [$layer getName]
    if {![dict exists $cap_extension_um $layer_name]} {
      continue
    }
    lassign [lmap value [dict get $cap_extension_um $layer_name] {expr {round($value * $units)}}] ahead behind
    set along_x [expr {$x2 - $x1 > $y2 - $y1 || ($x2 - $x1 == $y2 - $y1 && [$layer getDirection] eq "HORIZONTAL")}]
    if {$along_x} {
      lappend caps [list $layer [expr {$x1 - $ahead}] [expr {$y1 - $side}] [expr {min($x2, $x1 + $behind)}] [expr {$y2 + $side}]]
      lappend caps [list $layer [expr {max($x1, $x2 - $behind)}] [expr {$y1 - $side}] [expr {$x2 + $ahead}] [expr {$y2 + $side}]]
    } else {
      lappend caps [list $layer [expr {$x1 - $side}] [expr {$y1 - $ahead}] [expr {$x2 + $side}] [expr {min($y2, $y1 + $behind)}]]
      lappend caps [list $layer [expr {$x1 - $side}] [expr {max($y1, $y2 - $behind)}] [expr {$x2 + $side}] [expr {$y2 + $ahead}]]
    }
  }
  return $caps
}

# Pin shapes of every instance on the routing layers of the caps
proc cap_layer_pins {} {
  global cap_extension_um
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach box [instance_pin_boxes $inst 3] {
      if {[dict exists $cap_extension_um [[lindex $box 0] getName]]} {
        lappend pins $box
      }
    }
  }
  return $pins
}

proc clock_obstructions {} {
  set block [ord::get_db_block]
  set bin 2000
  set boxes [clock_wire_boxes 2]
  set pins  [box_bins [cap_layer_pins] $bin]
  set obstructions {}
  foreach box $boxes {
    lappend obstructions [odb::dbObstruction_create $block {*}[lrange $box 0 4]]
  }
  set caps 0
  set left_out 0
  foreach cap [expr {$::clock_end_caps ? [end_caps $boxes] : {}}] {
    lassign $cap layer x1 y1 x2 y2
    if {[llength [overlapping_boxes $pins $bin [$layer getName] $x1 $y1 $x2 $y2]]} {
      incr left_out
      continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    incr caps
  }
  puts "Obstructions over held clock wires: [llength $boxes], end caps on M3 and above: $caps, left out at pins: $left_out"
  return $obstructions
}
rename hold_clock_wiring hold_clock_wiring_alone
proc hold_clock_wiring {} {
  global held_obstructions
  set held_obstructions [clock_obstructions]
  return [hold_clock_wiring_alone]
}
rename release_clock_wiring release_clock_wiring_alone
proc release_clock_wiring {held} {
  global held_obstructions
  foreach obstruction $held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  release_clock_wiring_alone $held
}

#------------------------------------------------------------------------------
# New cells off clock wires
#------------------------------------------------------------------------------

# The pin shapes of an instance at or above a routing level, as layer and
# rectangle on the die. Rows hold cells in R0, MX, MY and R180 only
proc instance_pin_boxes {inst min_level} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $min_level} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
        switch $orient {
          R0   { set shape [list $bx1 $by1 $bx2 $by2] }
          MX   { set shape [list $bx1 [expr {$height - $by2}] $bx2 [expr {$height - $by1}]] }
          MY   { set shape [list [expr {$width - $bx2}] $by1 [expr {$width - $bx1}] $by2] }
          R180 { set shape [list [expr {$width - $bx2}] [expr {$height - $by2}] [expr {$width - $bx1}] [expr {$height - $by1}]] }
          default { error "instance [$inst getName] has the orientation $orient" }
        }
        lassign $shape sx1 sy1 sx2 sy2
        lappend boxes [list $layer [expr {$x + $sx1}] [expr {$y + $sy1}] [expr {$x + $sx2}] [expr {$y + $sy2}] [[$iterm getNet] getName]]
      }
    }
  }
  return $boxes
}

# Instances among those given whose pin shapes on M2 and above lie under a
# clock wire of another net. The router cannot reach such a pin without a
# short: in the functional ECO of r48 and r50, a new flop's scan enable pin
# on M2 lay under a leaf's M2 wire, which the ECO holds as it is
proc clock_covered_instances {insts} {
  set bin 2000
  set bins [box_bins [clock_wire_boxes 2] $bin]
  set covered {}
  foreach inst $insts {
    foreach pin [instance_pin_boxes $inst 2] {
      lassign $pin layer x1 y1 x2 y2 net
      foreach box [overlapping_boxes $bins $bin [$layer getName] $x1 $y1 $x2 $y2] {
        if {[lindex $box 5] ne $net} {
          lappend covered $inst
          break
        }
      }
    }
  }
  return [lsort -unique $covered]
}

# Local legalization keeps changed cells off clock wires: a changed cell
# whose pins lie under one gets a placement blockage over its site, and the
# legalization runs again, up to four times; the blockages go afterwards
rename legalize_changed legalize_changed_alone
proc legalize_changed {snapshot max_displacement} {
  legalize_changed_alone $snapshot $max_displacement
  set block [ord::get_db_block]
  set blockages {}
  for {set round 1} {1} {incr round} {
    set changes [instance_changes $snapshot]
    set covered [clock_covered_instances [concat {*}[lmap kind {added resized moved} {dict get $changes $kind}]]]
    if {![llength $covered]} {
      break
    }
    puts "Cells with pins under clock wires after legalization, round $round: [lmap inst $covered {$inst getName}]"
    if {$round > 4} {
      error "[llength $covered] changed cells keep pins under clock wires after four rounds"
    }
    foreach inst $covered {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    legalize_changed_alone $snapshot $max_displacement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
