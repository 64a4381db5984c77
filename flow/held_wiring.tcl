#==============================================================================
# held_wiring.tcl
# Held clock wires as obstructions during ECO routing
#==============================================================================

# The router took the held clock wires for free metal at the pins of new
# cells placed under them: in a trial, a new flop's scan enable dropped a
# via onto a leaf's M2 wire, a short that the router did not report and
# layout versus schematic did. While held, every clock wire on M2 and above
# is also an obstruction, which pin access and routing both respect
proc clock_obstructions {} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![is_clock_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach part [wire_parts [$net getWire]] {
      lassign $part kind object x1 y1 x2 y2
      if {$kind eq "rect"} {
        set boxes [list [list $object $x1 $y1 $x2 $y2]]
      } else {
        set boxes [lmap box [$object getBoxes] {
          list [$box getTechLayer] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
            [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]
        }]
      }
      foreach box $boxes {
        lassign $box layer bx1 by1 bx2 by2
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
          lappend obstructions [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
        }
      }
    }
  }
  puts "Obstructions over held clock wires: [llength $obstructions]"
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
