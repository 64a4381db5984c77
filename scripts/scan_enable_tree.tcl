#==============================================================================
# scan_enable_tree.tcl
# The scan_en tree, traced in a timing session
#==============================================================================

# Buffers and inverters are followed from the port, and every other input
# pin is a leaf. Returns a dictionary of the tree's pins (the port first),
# leaves and nets, its count of buffers and inverters, and its depth in
# stages
proc scan_enable_tree {} {
  set nets    {}
  set pins    [list [get_ports scan_en]]
  set leaves  {}
  set buffers 0
  set depth   0
  set front   [list [get_nets scan_en]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          incr buffers
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } else {
          lappend leaves $pin
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set front $next
  }
  return [dict create pins $pins leaves $leaves nets $nets buffers $buffers depth $depth]
}
