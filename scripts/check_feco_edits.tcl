#==============================================================================
# check_feco_edits.tcl
# Functional ECO's edits held to their listed kinds
#==============================================================================

source flow/post_route.tcl

set failures 0

# One line per rule, and up to five offending items under a failing one
proc result {ok rule count detail {items {}}} {
  global failures
  puts [format "%s  %-12s %7d  %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $count $detail]
  if {!$ok} {
    incr failures
    foreach item [lrange $items 0 4] {
      puts "      $item"
    }
    if {[llength $items] > 5} {
      puts "      and [expr {[llength $items] - 5}] more"
    }
  }
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "CHECK FAILED: $failures"
    exit 1
  }
  puts "CHECK PASSED"
  exit 0
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

set missing {}
foreach variable {BASE_ODB FECO_ODB EDITS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable is not set"
  } elseif {![file isfile $::env($variable)]} {
    lappend missing "$variable: no file $::env($variable)"
  }
}
if {[llength $missing]} {
  result 0 inputs [llength $missing] "inputs missing" $missing
  verdict
}

#------------------------------------------------------------------------------
# Edit list
#------------------------------------------------------------------------------

# Kind and the object that it names. Each line holds kind, object, name
# and detail, tab-separated, and the detail may be empty. The details of
# cone_pin, scan_input and repair_cell read "old -> new" (nets, or masters
# with "-" for an added cell), and a cone cell's detail is its master, or
# "removed" for a base cell that the cone replaces
set kind_objects {
  cone_cell   cell
  cone_net    net
  cone_pin    pin
  scan_input  pin
  leaf_net    net
  moved       cell
  repair_cell cell
  repair_net  net
  rerouted    net
}
set edits [dict create]
foreach kind [dict keys $kind_objects] {
  dict set edits $kind [dict create]
}

set rejected {}
set lines    0
set stream [open $::env(EDITS)]
while {[gets $stream line] >= 0} {
  incr lines
  if {[string trim $line] eq "" || [string match #* $line] || ($lines == 1 && $line eq "kind\tobject\tname\tdetail")} {
    continue
  }
  set fields [split $line \t]
  lassign $fields kind object name detail
  if {[llength $fields] ni {3 4}} {
    lappend rejected "line $lines: [llength $fields] fields"
  } elseif {![dict exists $kind_objects $kind]} {
    lappend rejected "line $lines: unknown kind '$kind'"
  } elseif {[dict get $kind_objects $kind] ne $object} {
    lappend rejected "line $lines: object '$object' for $kind"
  } elseif {$name eq ""} {
    lappend rejected "line $lines: no name"
  } elseif {[dict exists $edits $kind $name]} {
    lappend rejected "line $lines: $kind $name listed twice"
  } else {
    dict set edits $kind $name $detail
  }
}
close $stream

proc is_listed {kind name} {
  return [dict exists $::edits $kind $name]
}

# A fault script that plants a listed edit enters it here
proc add_listed_edit {kind name detail} {
  dict set ::edits $kind $name $detail
}

proc listed_count {} {
  set count 0
  dict for {kind names} $::edits {
    incr count [dict size $names]
  }
  return $count
}

# An arrow detail, old -> new
proc arrow {detail} {
  set parts [split [string map {" -> " \x01} $detail] \x01]
  if {[llength $parts] != 2} {
    return ""
  }
  return [lmap part $parts {string trim $part}]
}

result [expr {![llength $rejected]}] edit_list [listed_count] \
  "edits read from $lines lines, [llength $rejected] lines rejected" $rejected

#------------------------------------------------------------------------------
# Databases
#------------------------------------------------------------------------------

set start [clock milliseconds]
read_db $::env(FECO_ODB)
set feco_block [ord::get_db_block]

# A fault script changes the loaded functional ECO database, to show the
# check failing
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "Applying fault $::env(FAULT)"
  source $::env(FAULT)
}

set base_database [odb::dbDatabase_create]
odb::read_db $base_database $::env(BASE_ODB)
set base_block [[$base_database getChip] getBlock]

proc box_text {box layer} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every cell but fill with its master, place and pin nets, every net with
# its clock mark and wire signature, and the frozen outline, ports and
# supply shapes. Fill is placed again after every reroute and is left out
proc snapshot {block} {
  set cells  [dict create]
  set pins   [dict create]
  set macros {}
  set logic  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name]} {
      continue
    }
    set name [$inst getName]
    dict set cells $name [list $master_name {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      lappend macros $name
    }
    incr logic [is_logic_instance $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }

  set nets    [dict create]
  set special [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      set shapes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set layer [[$box getTechLayer] getName]
          } elseif {[$box getTechVia] ne "NULL"} {
            set layer [[$box getTechVia] getName]
          } else {
            set layer [[$box getBlockVia] getName]
          }
          lappend shapes [box_text $box $layer]
        }
      }
      dict set special $name [lsort $shapes]
      continue
    }
    set wire [$net getWire]
    set signature [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count]]}]
    dict set nets $name [list [is_clock_net $net] $signature]
  }

  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [box_text $box [[$box getTechLayer] getName]]
      }
    }
    set net [$bterm getNet]
    dict set ports [$bterm getName] [list [expr {$net eq "NULL" ? "" : [$net getName]}] [lsort $boxes]]
  }

  set outline {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [dict create cells $cells pins $pins macros $macros logic $logic nets $nets \
    special $special ports $ports outline $outline]
}

set base [snapshot $base_block]
set feco [snapshot $feco_block]
set base_cells [dict get $base cells]
set feco_cells [dict get $feco cells]
set base_pins  [dict get $base pins]
set feco_pins  [dict get $feco pins]
set base_nets  [dict get $base nets]
set feco_nets  [dict get $feco nets]
set special    [dict merge [dict get $base special] [dict get $feco special]]
puts [format "Read both databases: %d and %d cells besides fill, %.1f s" \
  [dict size $base_cells] [dict size $feco_cells] [expr {([clock milliseconds] - $start) / 1000.0}]]

proc pin_instance {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc pin_terminal {pin} {
  return [string range $pin [expr {[string last / $pin] + 1}] end]
}

proc master_of {cells name} {
  return [lindex [dict get $cells $name] 0]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF)} $master]
}

#------------------------------------------------------------------------------
# Differences
#------------------------------------------------------------------------------

set added   [dict create]
set removed [dict create]
set resized [dict create]
set moved   [dict create]
dict for {name entry} $feco_cells {
  if {![dict exists $base_cells $name]} {
    dict set added $name [lindex $entry 0]
    continue
  }
  set before [dict get $base_cells $name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    dict set resized $name [list [lindex $before 0] [lindex $entry 0]]
  }
  if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
    dict set moved $name [list [lrange $before 1 end] [lrange $entry 1 end]]
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $feco_cells $name]} {
    dict set removed $name [lindex $entry 0]
  }
}

# A pin of a cell in both databases that changed net is a pin move. Pins of
# added and removed cells change only their nets' pin sets
set pin_moves   [dict create]
set net_changes [dict create]
dict for {pin old} $base_pins {
  set new [expr {[dict exists $feco_pins $pin] ? [dict get $feco_pins $pin] : ""}]
  if {$old eq $new} {
    continue
  }
  if {[dict exists $feco_cells [pin_instance $pin]]} {
    dict set pin_moves $pin [list $old $new]
  }
  if {$old ne ""} {
    dict lappend net_changes $old [list - $pin]
  }
  if {$new ne ""} {
    dict lappend net_changes $new [list + $pin]
  }
}
dict for {pin new} $feco_pins {
  if {$new eq "" || [dict exists $base_pins $pin]} {
    continue
  }
  if {[dict exists $base_cells [pin_instance $pin]]} {
    dict set pin_moves $pin [list "" $new]
  }
  dict lappend net_changes $new [list + $pin]
}

# Nets added, removed or with another pin set. Supply nets gain and lose
# the supply pins of added and removed cells, and are held by the power rule
set changed_nets [dict create]
dict for {name entry} $feco_nets {
  if {![dict exists $base_nets $name]} {
    dict set changed_nets $name added
  }
}
dict for {name entry} $base_nets {
  if {![dict exists $feco_nets $name]} {
    dict set changed_nets $name removed
  }
}
dict for {name changes} $net_changes {
  if {![dict exists $special $name] && ![dict exists $changed_nets $name]} {
    dict set changed_nets $name pins
  }
}

# Wires by the size of their encoding and their shape count, as the stage
# counts the router's changes, and by their shapes where those agree. A
# rerouted net can come back on another path with the same size and count,
# as 29 nets of r54's functional ECO did
set rewired [dict create]
dict for {name entry} $feco_nets {
  set signature [lindex $entry 1]
  if {[dict exists $base_nets $name]} {
    if {[lindex [dict get $base_nets $name] 1] ne $signature} {
      dict set rewired $name changed
    } elseif {$signature ne "" && [wire_shapes [[$base_block findNet $name] getWire]]
              ne [wire_shapes [[$feco_block findNet $name] getWire]]} {
      dict set rewired $name changed
    }
  } elseif {$signature ne ""} {
    dict set rewired $name new
  }
}

puts [format "Differences: cells added %d, removed %d, remastered %d, moved or turned %d; pins moved %d; nets added, removed or with other pins %d; wires changed %d" \
  [dict size $added] [dict size $removed] [dict size $resized] [dict size $moved] \
  [dict size $pin_moves] [dict size $changed_nets] [dict size $rewired]]

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------

proc pin_edit {pin} {
  return [expr {[is_listed cone_pin $pin] || [is_listed scan_input $pin]}]
}

# A repair moves a pin between nets that it lists, as a buffer's loads
proc repair_move {old new} {
  return [expr {($old eq "" || [is_listed repair_net $old]) && ($new eq "" || [is_listed repair_net $new])}]
}

proc net_listed {name} {
  return [expr {[is_listed cone_net $name] || [is_listed leaf_net $name] || [is_listed repair_net $name]}]
}

set uncovered {}
set differences 0
dict for {name master} $added {
  incr differences
  if {![is_listed cone_cell $name] && ![is_listed repair_cell $name]} {
    lappend uncovered "cell $name added ($master)"
  }
}
dict for {name master} $removed {
  incr differences
  if {![is_listed cone_cell $name] && ![is_listed repair_cell $name]} {
    lappend uncovered "cell $name removed ($master)"
  }
}
dict for {name masters} $resized {
  incr differences
  if {![is_listed repair_cell $name]} {
    lappend uncovered "cell $name remastered [join $masters { -> }]"
  }
}
dict for {name places} $moved {
  incr differences
  if {![is_listed moved $name]} {
    lappend uncovered "cell $name moved [join $places { -> }]"
  }
}
dict for {pin nets} $pin_moves {
  incr differences
  lassign $nets old new
  if {![pin_edit $pin] && ![repair_move $old $new]} {
    lappend uncovered "pin $pin moved from net '$old' to '$new'"
  }
}
dict for {name how} $changed_nets {
  incr differences
  if {[net_listed $name]} {
    continue
  }
  if {$how eq "pins"} {
    set unexplained [lmap change [dict get $net_changes $name] {
      expr {[dict exists $pin_moves [lindex $change 1]] && [pin_edit [lindex $change 1]] ? [continue] : $change}
    }]
    if {![llength $unexplained]} {
      continue
    }
    lappend uncovered "net $name pins changed: [lrange [join $unexplained] 0 5]"
  } else {
    lappend uncovered "net $name $how"
  }
}
dict for {name how} $rewired {
  incr differences
  if {![is_listed rerouted $name]
      && !($how eq "new" && ([is_listed cone_net $name] || [is_listed repair_net $name]))} {
    lappend uncovered "wire of net $name $how"
  }
}

#------------------------------------------------------------------------------
# Listed edits against the differences
#------------------------------------------------------------------------------

set stale {}
dict for {kind names} $edits {
  dict for {name detail} $names {
    switch $kind {
      cone_cell   {set found [expr {[dict exists $added $name] || [dict exists $removed $name]}]}
      repair_cell {set found [expr {[dict exists $added $name] || [dict exists $removed $name] || [dict exists $resized $name]}]}
      moved       {set found [dict exists $moved $name]}
      cone_pin    -
      scan_input  {set found [dict exists $pin_moves $name]}
      rerouted    {set found [dict exists $rewired $name]}
      default     {set found [dict exists $changed_nets $name]}
    }
    if {!$found} {
      lappend stale "$kind $name matches no difference"
    }
  }
}

#------------------------------------------------------------------------------
# Cone cells, nets and pins
#------------------------------------------------------------------------------

proc is_buffering {master} {
  return [regexp {^(BUF|HB[0-9]|INV)} $master]
}

# A repair buffer on a cone net moves some of its loads onto a net of its
# own. Such a net, listed as repaired and driven by an added buffer or
# inverter that the repair lists, is followed back to the net at that
# cell's input
proc buffered_source {name} {
  global feco_block added
  for {set depth 0} {$depth < 32 && [is_listed repair_net $name]} {incr depth} {
    set net [$feco_block findNet $name]
    if {$net eq "NULL"} {
      break
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![dict exists $added [$buffer getName]] || ![is_listed repair_cell [$buffer getName]]
        || ![is_buffering [dict get $added [$buffer getName]]]} {
      break
    }
    set inputs {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set name [lindex $inputs 0]
  }
  return $name
}

# A cone cell is added, with its detail as master, and connects only to cone
# nets, or to nets that repair buffers split off them, its clock pin to a
# listed leaf. A register of the cone is a scan flop
set cone_cell_faults {}
dict for {name detail} [dict get $edits cone_cell] {
  if {[dict exists $removed $name]} {
    if {$detail ne "removed"} {
      lappend cone_cell_faults "$name was removed, listed as '$detail'"
    }
    continue
  }
  if {![dict exists $added $name]} {
    continue
  }
  set master [dict get $added $name]
  set repaired [arrow [expr {[is_listed repair_cell $name] ? [dict get $edits repair_cell $name] : ""}]]
  if {$detail ne $master && $detail ne [lindex $repaired 0]} {
    lappend cone_cell_faults "$name is $master, listed as '$detail'"
  }
  if {[is_register $master] && ![string match SDF* $master]} {
    lappend cone_cell_faults "$name is a register without scan ($master)"
  }
  foreach iterm [[$feco_block findInst $name] getITerms] {
    set net   [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {[$mterm getSigType] eq "CLOCK"} {
      if {![is_listed leaf_net $net_name]} {
        lappend cone_cell_faults "$name/[$mterm getName] on clock net $net_name, not a listed leaf"
      }
    } elseif {![is_listed cone_net [buffered_source $net_name]]} {
      lappend cone_cell_faults "$name/[$mterm getName] on net $net_name, not a cone net"
    }
  }
}
result [expr {![llength $cone_cell_faults]}] cone_cell [dict size [dict get $edits cone_cell]] \
  "cone cells added, on cone nets and listed leaves" $cone_cell_faults

# A cone net is no clock or supply net. One that the base has only gains
# pins, and loses them only by a listed pin edit or a listed repair
set cone_net_faults {}
dict for {name detail} [dict get $edits cone_net] {
  if {[dict exists $special $name]} {
    lappend cone_net_faults "$name is a supply net"
    continue
  }
  foreach nets [list $base_nets $feco_nets] {
    if {[dict exists $nets $name] && [lindex [dict get $nets $name] 0]} {
      lappend cone_net_faults "$name is a clock net"
      break
    }
  }
  if {![dict exists $base_nets $name] || ![dict exists $net_changes $name] || [is_listed repair_net $name]} {
    continue
  }
  foreach change [dict get $net_changes $name] {
    lassign $change sign pin
    if {$sign eq "-" && !([dict exists $pin_moves $pin] && [pin_edit $pin])} {
      lappend cone_net_faults "$name lost $pin"
    }
  }
}
result [expr {![llength $cone_net_faults]}] cone_net [dict size [dict get $edits cone_net]] \
  "cone nets new or gaining loads only" $cone_net_faults

# Each listed pin edit gives the nets as found, and moves the pin onto a
# cone net, or an existing scan flop's SI onto a new scan flop's output,
# either of them through repair buffers
proc pin_edit_faults {kind} {
  global edits pin_moves base_cells feco_block added
  set faults {}
  dict for {pin detail} [dict get $edits $kind] {
    if {![dict exists $pin_moves $pin]} {
      continue
    }
    lassign [dict get $pin_moves $pin] old new
    if {[arrow $detail] ne [list $old $new]} {
      lappend faults "$pin moved '$old' -> '$new', listed as '$detail'"
    }
    if {$kind eq "cone_pin"} {
      if {![is_listed cone_net [buffered_source $new]]} {
        lappend faults "$pin moved onto $new, not a cone net"
      }
      continue
    }
    set master [master_of $base_cells [pin_instance $pin]]
    if {[pin_terminal $pin] ne "SI" || ![string match SDF* $master]} {
      lappend faults "$pin is no scan input ($master)"
      continue
    }
    set net [$feco_block findNet [buffered_source $new]]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
    if {![dict exists $added $driver] || ![is_listed cone_cell $driver] || ![string match SDF* [dict get $added $driver]]} {
      lappend faults "$pin moved onto $new, which no new scan flop drives"
    }
  }
  return $faults
}

set faults [pin_edit_faults cone_pin]
result [expr {![llength $faults]}] cone_pin [dict size [dict get $edits cone_pin]] \
  "pins moved onto cone nets as listed" $faults
set faults [pin_edit_faults scan_input]
result [expr {![llength $faults]}] scan_input [dict size [dict get $edits scan_input]] \
  "scan inputs moved onto new scan flops as listed" $faults

#------------------------------------------------------------------------------
# Leaf nets
#------------------------------------------------------------------------------

# A leaf gains the clock pins of new registers and nothing else, at most
# two of them
set leaf_limit  2
set leaf_faults {}
set leaf_sinks  0
dict for {name detail} [dict get $edits leaf_net] {
  if {![dict exists $base_nets $name] || ![lindex [dict get $base_nets $name] 0]} {
    lappend leaf_faults "$name is no clock net of the base"
    continue
  }
  if {![dict exists $net_changes $name]} {
    continue
  }
  set sinks 0
  foreach change [dict get $net_changes $name] {
    lassign $change sign pin
    set inst [pin_instance $pin]
    if {$sign eq "-"} {
      lappend leaf_faults "$name lost $pin"
    } elseif {![dict exists $added $inst] || ![is_listed cone_cell $inst]
              || ![is_register [dict get $added $inst]] || [pin_terminal $pin] ne "CLK"} {
      lappend leaf_faults "$name gained $pin, no clock pin of a new register"
    } else {
      incr sinks
    }
  }
  incr leaf_sinks $sinks
  if {$sinks > $leaf_limit} {
    lappend leaf_faults "$name gained $sinks new sinks, over $leaf_limit"
  }
}
result [expr {![llength $leaf_faults]}] leaf_net [dict size [dict get $edits leaf_net]] \
  "leaves with $leaf_sinks new register sinks, at most $leaf_limit each" $leaf_faults

#------------------------------------------------------------------------------
# Moved cells
#------------------------------------------------------------------------------

set moved_cap_pct 3.0
set base_logic [dict get $base logic]
set moved_pct  [expr {$base_logic ? 100.0 * [dict size $moved] / $base_logic : 100.0}]
result [expr {$moved_pct <= $moved_cap_pct}] moved_share [dict size $moved] \
  [format "cells moved or turned, %.3f%% of the base's %d logic cells, cap %.1f%%" $moved_pct $base_logic $moved_cap_pct]

#------------------------------------------------------------------------------
# Repair cells
#------------------------------------------------------------------------------

# Another size or Vt of one function keeps the name without drive strength
# and Vt suffix (NAND2x1p5_ASAP7_75t_SL gives NAND2)
proc cell_function {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

set repair_faults {}
dict for {name detail} [dict get $edits repair_cell] {
  set masters [arrow $detail]
  if {![llength $masters]} {
    lappend repair_faults "$name: detail '$detail' is not old -> new"
    continue
  }
  lassign $masters old new
  if {[dict exists $added $name]} {
    set master [dict get $added $name]
    if {![is_buffering $master]} {
      lappend repair_faults "$name added as $master, no buffer, inverter or delay cell"
    } elseif {$new ne $master && ![is_listed cone_cell $name]} {
      lappend repair_faults "$name is $master, listed as '$new'"
    }
  } elseif {[dict exists $removed $name]} {
    set master [dict get $removed $name]
    if {![is_buffering $master]} {
      lappend repair_faults "$name removed, a $master"
    }
  } elseif {[dict exists $resized $name]} {
    lassign [dict get $resized $name] before after
    if {[list $old $new] ne [list $before $after]} {
      lappend repair_faults "$name went $before -> $after, listed as '$detail'"
    }
    if {[cell_function $before] ne [cell_function $after]} {
      lappend repair_faults "$name went $before -> $after, another function"
    }
  }
}
result [expr {![llength $repair_faults]}] repair_cell [dict size [dict get $edits repair_cell]] \
  "buffers, inverters, delay cells and resized or Vt-swapped cells" $repair_faults

#------------------------------------------------------------------------------
# Frozen objects
#------------------------------------------------------------------------------

# Clock tree cells are every cell but a register or macro with a pin on a
# clock net: buffers, gates and the tree's dummy loads
set clock_nets [dict create]
dict for {name entry} $base_nets {
  if {[lindex $entry 0]} {
    dict set clock_nets $name 1
  }
}
set clock_cells [dict create]
dict for {pin net} $base_pins {
  if {$net ne "" && [dict exists $clock_nets $net]} {
    set inst [pin_instance $pin]
    set master [master_of $base_cells $inst]
    if {![is_register $master] && $inst ni [dict get $base macros]} {
      dict set clock_cells $inst 1
    }
  }
}

proc frozen_cell_faults {names} {
  global base_block base_cells feco_cells base_pins feco_pins
  set faults {}
  foreach name $names {
    if {![dict exists $feco_cells $name]} {
      lappend faults "$name removed"
      continue
    }
    if {[dict get $base_cells $name] ne [dict get $feco_cells $name]} {
      lappend faults "$name [dict get $base_cells $name] -> [dict get $feco_cells $name]"
    }
    foreach iterm [[$base_block findInst $name] getITerms] {
      set pin $name/[[$iterm getMTerm] getName]
      set old [expr {[dict exists $base_pins $pin] ? [dict get $base_pins $pin] : ""}]
      set new [expr {[dict exists $feco_pins $pin] ? [dict get $feco_pins $pin] : ""}]
      if {$old ne $new} {
        lappend faults "$pin moved from net '$old' to '$new'"
      }
    }
  }
  return $faults
}

set clock_faults [frozen_cell_faults [dict keys $clock_cells]]
dict for {name value} $clock_nets {
  if {[is_listed leaf_net $name]} {
    continue
  }
  if {[dict exists $changed_nets $name]} {
    lappend clock_faults "clock net $name [dict get $changed_nets $name], not a listed leaf"
  }
  if {[dict exists $rewired $name]} {
    lappend clock_faults "clock net $name rewired, not a listed leaf"
  }
}
result [expr {![llength $clock_faults]}] clock_tree [dict size $clock_cells] \
  "clock tree cells as built, [dict size $clock_nets] clock nets changed only on listed leaves" $clock_faults

set macro_faults [frozen_cell_faults [dict get $base macros]]
foreach name [dict get $feco macros] {
  if {![dict exists $base_cells $name]} {
    lappend macro_faults "$name added"
  }
}
result [expr {![llength $macro_faults]}] macros [llength [dict get $base macros]] \
  "macros in place, on their nets" $macro_faults

set port_faults {}
if {[dict get $base outline] ne [dict get $feco outline]} {
  lappend port_faults "outline [dict get $base outline] -> [dict get $feco outline]"
}
set base_ports [dict get $base ports]
set feco_ports [dict get $feco ports]
foreach name [lsort -unique [concat [dict keys $base_ports] [dict keys $feco_ports]]] {
  if {![dict exists $base_ports $name] || ![dict exists $feco_ports $name]} {
    lappend port_faults "port $name added or removed"
  } elseif {[dict get $base_ports $name] ne [dict get $feco_ports $name]} {
    lappend port_faults "port $name changed net or shapes"
  }
}
result [expr {![llength $port_faults]}] pins [dict size $base_ports] \
  "ports on their nets and shapes, outline as built" $port_faults

set power_faults {}
set base_special [dict get $base special]
set feco_special [dict get $feco special]
dict for {name shapes} $base_special {
  if {![dict exists $feco_special $name]} {
    lappend power_faults "supply net $name removed"
  } elseif {$shapes ne [dict get $feco_special $name]} {
    lappend power_faults "supply net $name: shapes differ ([llength $shapes] -> [llength [dict get $feco_special $name]])"
  }
}
dict for {name shapes} $feco_special {
  if {![dict exists $base_special $name]} {
    lappend power_faults "supply net $name added"
  }
}
dict for {pin nets} $pin_moves {
  lassign $nets old new
  if {[dict exists $special $old] || [dict exists $special $new]} {
    lappend power_faults "$pin moved from net '$old' to '$new'"
  }
}
set shape_count 0
dict for {name shapes} $base_special {
  incr shape_count [llength $shapes]
}
result [expr {![llength $power_faults]}] power $shape_count \
  "supply shapes and supply pins of kept cells as built" $power_faults

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

result [expr {![llength $uncovered]}] covered $differences \
  "differences, [llength $uncovered] not covered by a listed edit"
result [expr {![llength $stale]}] listed [listed_count] \
  "listed edits, [llength $stale] matching no difference" $stale

if {[llength $uncovered]} {
  puts "Not covered ([llength $uncovered]):"
  foreach item [lrange $uncovered 0 19] {
    puts "      $item"
  }
}
puts [format "Check time %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
verdict
