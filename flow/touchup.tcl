#==============================================================================
# touchup.tcl
# Routed touch-up of an ECO level by Vt swaps
#==============================================================================

# An ECO stage repairs transition, setup and hold before it routes, on
# placement estimates of its new nets, and its routed figures then fall
# short by a few picoseconds. Here the routed and extracted database is
# touched up by swaps between a cell's Vt twins alone, which share outline
# and pin shapes, so that no wire changes and the stage's parasitics stay
# exact: the drivers of data nets near the transition limit and cells on
# setup paths near zero go from LVT to SLVT, and SLVT cells on hold paths
# under the hold target go to LVT where setup keeps a guard, with each
# such path's capturing register tried in SLVT. Every swap is timed through
# its cell before it is kept, and the stage stops if a mode's worst setup,
# hold or transition ends worse than it began

source flow/common.tcl
source flow/report.tcl
source flow/post_route.tcl
source flow/routed_figures.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set modes        $::env(TOUCHUP_MODES)
set slew_limit   $::env(TOUCHUP_SLEW_PS)
set edits_file   $::env(TOUCHUP_EDITS)
set input        $::env(TOUCHUP_INPUT)

# Transition and setup keep a margin under their limits. Sign-off's
# extraction read 2.7 ps less hold at FF than the stage's own on r53's
# worst path, so hold is raised to 3 ps where a swap can reach it
set slew_margin      3.0
set setup_target     1.0
set hold_target      3.0
set hold_setup_guard 15.0
set setup_hold_guard 10.0
set slvt_cap_pct     32.0
set rounds           3

set start [clock seconds]

read_corners
read_db $build/$input.odb
read_sdc constraints/[lindex $modes 0].sdc
source $platform/setRC.tcl
load_units
set ::clock_tree_built 1
set block [ord::get_db_block]
set snapshot [netlist_snapshot]
set signatures [wire_signatures]
read_mode [lindex $modes 0]
read_spef $build/$input.spef

#------------------------------------------------------------------------------
# Swaps
#------------------------------------------------------------------------------

# The Vt twin of a master in the other flavour, or an empty string
proc twin {master_name to} {
  set other [expr {$to eq "SL" ? [regsub {_L$} $master_name {_SL}] : [regsub {_SL$} $master_name {_L}]}]
  if {$other eq $master_name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  return [expr {$master eq "NULL" ? "" : $master}]
}

#------------------------------------------------------------------------------
# Timed swaps
#------------------------------------------------------------------------------

set swaps [dict create]
set undone 0

# SLVT cells among all standard cells, as slvt_pct counts them, kept up to
# date by the swaps
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr standard_cells
    incr slvt_cells [string match *_SL [[$inst getMaster] getName]]
  }
}

# The timer's pin of a database pin, by name without the database's escapes
proc sta_pin {iterm} {
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# The worst setup and hold slack through an instance's signal pins, and the
# worst transition on the nets that they join
proc local_figures {inst} {
  set setup 1e9
  set hold  1e9
  set slew  0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [sta_pin $iterm]
    foreach {property name} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {$value ne "INF" && $value ne "" && $value < [set $name]} {
        set $name $value
      }
    }
    if {![is_clock_net $net]} {
      foreach other [$net getITerms] {
        set slew [expr {max($slew, [get_property [sta_pin $other] slew_max])}]
      }
    }
  }
  return [list $setup $hold $slew]
}

# A swap is kept if it brings the goal of its own kind on through the cell,
# and leaves neither slack through the cell under both its value before and
# its target, nor a transition on the cell's nets over both its value
# before and the limit less the margin; otherwise it is undone. The worst
# figures of every mode are compared once all swaps are made
proc try_swap {inst to kind} {
  global swaps undone slew_limit slew_margin slvt_cap_pct setup_target hold_target
  set old [$inst getMaster]
  set new [twin [$old getName] $to]
  if {$new eq "" || [$inst isDoNotTouch] || ![same_footprint [$new getName] $inst]} {
    return 0
  }
  lassign [local_figures $inst] local_setup0 local_hold0 slew0
  $inst swapMaster $new
  lassign [local_figures $inst] local_setup1 local_hold1 slew1
  set worse [expr {$local_setup1 < min($local_setup0, $setup_target) - 0.001 || $local_hold1 < min($local_hold0, $hold_target) - 0.001
                   || $slew1 > max($slew0, $slew_limit - $slew_margin) + 0.001
                   || ($to eq "SL" && 100.0 * ($::slvt_cells + 1) / $::standard_cells > $slvt_cap_pct)}]
  set better [switch $kind {
    slew  {expr {$slew1 < $slew0 - 0.001}}
    setup {expr {$local_setup1 > $local_setup0 + 0.001}}
    hold  {expr {$local_hold1 > $local_hold0 + 0.001}}
  }]
  if {$worse || !$better} {
    $inst swapMaster $old
    incr undone
    return 0
  }
  incr ::slvt_cells [expr {$to eq "SL" ? 1 : -1}]
  set name [$inst getName]
  set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : [$old getName]}]
  if {$first eq [$new getName]} {
    dict unset swaps $name
  } else {
    dict set swaps $name [list $first [$new getName] $kind]
  }
  puts [format "  %-6s %-60s %s -> %s: through the cell setup %.2f, hold %.2f, transition %.2f ps" \
    $kind $name [$old getName] [$new getName] $local_setup1 $local_hold1 $slew1]
  return 1
}

proc inst_of_pin {pin} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
}

#------------------------------------------------------------------------------
# Transition
#------------------------------------------------------------------------------

# The driver of each data net with a pin over the limit less the margin
set before [worst_figures]
puts "Before the touch-up: [figures_text $before]"
for {set round 1} {$round <= $rounds} {incr round} {
  set drivers [dict create]
  foreach mode $modes {
    read_mode $mode
    foreach {name slew} [data_slew_pins [expr {$slew_limit - $slew_margin}]] {
      set pin [get_pins $name]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
  }
  read_mode [lindex $modes 0]
  puts "Transition, round $round: [dict size $drivers] drivers of nets over [expr {$slew_limit - $slew_margin}] ps"
  set kept 0
  dict for {name driver} $drivers {
    incr kept [try_swap [inst_of_pin $driver] SL slew]
  }
  if {!$kept} {
    break
  }
}

#------------------------------------------------------------------------------
# Setup and hold, path by path
#------------------------------------------------------------------------------

# The worst path under a target, as the output pins along it from the
# endpoint back and the endpoint, by name, or an empty list. Paths are read
# in full before any other query, since a query that times again
# invalidates them. Endpoints already tried in full are passed over
proc worst_path {delay scene target skip} {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $target \
                  -group_path_count [expr {[llength $skip] + 1}] -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $skip} {
      continue
    }
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set outputs [linsert $outputs 0 [get_full_name $pin]]
      }
    }
    return [list $endpoint $outputs]
  }
  return {}
}

proc endpoint_slack {name delay} {
  set value [get_property [get_pins -quiet $name] [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || $value eq "INF"} {
    set value [get_property [get_ports -quiet $name] [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  }
  return $value
}

# On the worst path under a target, the cells of one flavour whose opposite
# slack keeps a guard go to the other, from the endpoint back, until the
# path meets the target; then the next path, up to a cap. A pin with no
# opposite path passes the guard where the kind allows it
set path_cap 40
proc repair_paths {kind label delay scene target opposite guard infinite to} {
  global path_cap
  set skip {}
  for {set count 0} {$count < $path_cap} {incr count} {
    set path [worst_path $delay $scene $target $skip]
    if {![llength $path]} {
      break
    }
    lassign $path endpoint outputs
    puts "$label path [expr {$count + 1}] to $endpoint: [format %.2f [endpoint_slack $endpoint $delay]] ps, [llength $outputs] cells"
    foreach name $outputs {
      set pin [get_pins $name]
      set slack [get_property $pin $opposite]
      if {$slack eq "INF" ? $infinite : $slack > $guard} {
        try_swap [inst_of_pin $pin] $to $kind
      }
      if {[endpoint_slack $endpoint $delay] >= $target} {
        break
      }
    }
    # A hold path's capturing register is tried in SLVT, whose hold time
    # differs, and kept only where it raises hold without lowering that of
    # the paths that it launches
    set capture [get_pins -quiet $endpoint]
    if {$kind eq "hold" && [endpoint_slack $endpoint $delay] < $target && [llength $capture]
        && [string match SDF* [get_property [get_cells -of_objects $capture] ref_name]]} {
      try_swap [inst_of_pin $capture] SL hold
    }
    lappend skip $endpoint
  }
}

# Setup at SS in the first mode; LVT cells whose hold keeps a guard at FF
read_mode [lindex $modes 0]
repair_paths setup Setup max slow $setup_target slack_min $setup_hold_guard 0 SL

# Hold at FF in each mode; SLVT cells whose setup keeps a guard at SS, or
# that lie on no setup path
foreach mode $modes {
  read_mode $mode
  repair_paths hold "Hold in $mode" min fast $hold_target slack_max $hold_setup_guard 1 L
}
read_mode [lindex $modes 0]

set after [worst_figures]
puts "After the touch-up: [figures_text $after]; [dict size $swaps] cells swapped, $undone trial swaps undone"
lassign $before setup0 hold0 slew0
lassign $after setup1 hold1 slew1
if {$setup1 < min($setup0, $setup_target) - 0.001 || $hold1 < min($hold0, $hold_target) - 0.001 || $slew1 > max($slew0, $slew_limit - $slew_margin) + 0.001} {
  error "the touch-up left a mode worse than before: [figures_text $after] against [figures_text $before]"
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

# No wire may change: the swaps keep every pin shape
set changed [changed_wires $signatures]
if {[llength $changed]} {
  error "the touch-up changed the wires of [llength $changed] nets: [lrange $changed 0 9]"
}
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
file copy -force $build/$input.spef $build/final.spef

set record [open $build/touchup_swaps.rpt w]
puts $record "Routed touch-up by Vt swaps, modes $modes, data transition limit $slew_limit ps\n"
puts $record "Before: [figures_text $before]"
puts $record "After:  [figures_text $after]\n"
puts $record [format "%-6s %-64s %-28s %s" kind cell from to]
dict for {name entry} $swaps {
  lassign $entry from to kind
  puts $record [format "%-6s %-64s %-28s %s" $kind $name $from $to]
}
close $record

# A stage with a list of edits gets it back with each swap in it: a cell
# of the change takes its new master in its own entry, a cell that the
# stage had repaired keeps its old master and takes the new one, and any
# other cell is listed as repaired from the master that it had
if {$edits_file ne ""} {
  set lines {}
  set repaired [dict create]
  set stream [open $edits_file]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind object name detail
    if {$kind eq "cone_cell" && [dict exists $swaps $name]} {
      set line [join [list cone_cell cell $name [lindex [dict get $swaps $name] 1]] \t]
      dict set repaired $name 1
    } elseif {$kind eq "repair_cell" && [dict exists $swaps $name]} {
      set old [string trim [lindex [split [string map {" -> " \x01} $detail] \x01] 0]]
      set line [join [list repair_cell cell $name "$old -> [lindex [dict get $swaps $name] 1]"] \t]
      dict set repaired $name 1
    }
    lappend lines $line
  }
  close $stream
  dict for {name entry} $swaps {
    if {![dict exists $repaired $name]} {
      lappend lines [join [list repair_cell cell $name "[lindex $entry 0] -> [lindex $entry 1]"] \t]
    }
  }
  set stream [open $build/final_edits.tsv w]
  puts $stream [join $lines \n]
  close $stream
}

set summary [list]
lassign $before setup hold slew
lappend summary setup_before_ps [format %.2f $setup] hold_before_ps [format %.2f $hold] slew_before_ps [format %.2f $slew]
lassign $after setup hold slew
lappend summary setup_after_ps [format %.2f $setup] hold_after_ps [format %.2f $hold] slew_after_ps [format %.2f $slew]
set kinds [dict create slew 0 setup 0 hold 0]
dict for {name entry} $swaps {
  dict incr kinds [lindex $entry 2]
}
dict for {kind count} $kinds {
  lappend summary swaps_$kind $count
}
lappend summary slvt_pct [slvt_pct] touchup_s [expr {[clock seconds] - $start}]
stage_summary touchup $summary
