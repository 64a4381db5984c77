#==============================================================================
# feco.tcl
# Functional ECO on the routed base: quality readback
#==============================================================================

# OpenROAD's source evaluates a file command by command from its text. Two
# trial runs of this stage stopped late on commands whose text had changed
# (a variable name short of its first letter, an lmap with the wrong count
# of words), so the file is compiled as one script and run from there
if {![info exists feco_compiled]} {
  set feco_compiled 1
  set handle [open [info script]]
  set feco_text [read $handle]
  close $handle
  eval $feco_text
  exit
}

source flow/common.tcl
source flow/report.tcl
source flow/post_route.tcl
source flow/held_wiring.tcl

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set base_db        $::env(FECO_BASE)
set base_chains    $::env(FECO_CHAINS)
set delta_netlist  $::env(FECO_DELTA)
set patched_synth  $::env(FECO_SYNTH)
set setup_margin   3
set hold_margin    2
set slew_margin    5
set slvt_cap_pct   32.0
set moved_cap_pct  3.0
set max_displacement {10 2}

# New registers go only on leaves whose sinks lie this far inside the
# spread of register arrivals at both ends, and whose sinks keep this hold
# slack, because a new sink moves its leaf's arrival by a picosecond or two
set leaf_guard_ps      3.0
set leaf_hold_ps       5.0
set sinks_per_leaf     2

# The chains stay balanced: no chain takes more than its share, rounded
# up, and a chain's earlier additions count against it as this much distance
set chain_weight_um    5.0
set skew_limit_ps      40.0
set insertion_limit_ps 300.0

set start [clock seconds]
file mkdir $build

#------------------------------------------------------------------------------
# Delta netlist
#------------------------------------------------------------------------------

# The delta is a flat netlist of library cells, as Yosys writes it: cell
# instances and assigns. Names lose their escapes
proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc read_delta {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  set cells {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|endmodule|input|output|wire|inout)\M} $statement]} {
      if {![regexp {^endmodule\s*(.*)$} $statement -> rest] || [string trim $rest] eq ""} {
        continue
      }
      set statement [string trim $rest]
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      lappend aliases [plain $left] [plain $right]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
      error "unparsed statement in $file: [string range $statement 0 80]"
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {$net ne ""} {
        dict set pins $pin [plain $net]
      }
    }
    lappend cells [list [plain $name] $master $pins]
  }
  return [list $cells $aliases]
}

#------------------------------------------------------------------------------
# Base objects by register name
#------------------------------------------------------------------------------

# A register of the base is found by its RTL name, without the suffix that
# synthesis adds after the dollar sign
proc register_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set name [plain [$inst getName]]
      dict set index [lindex [split $name \$] 0] $inst
    }
  }
  return $index
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# Nets of the reset tree from the synchronizer's output, each with its
# polarity, through buffers and inverters
proc reset_tree {} {
  set root [[ord::get_db_block] findNet reset]
  if {$root eq "NULL"} {
    error "no reset net"
  }
  set tree [dict create [$root getName] 1]
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
      foreach output [$inst getITerms] {
        set out [$output getNet]
        if {[$output isOutputSignal] && $out ne "NULL" && ![dict exists $tree [$out getName]]} {
          dict set tree [$out getName] $next
          lappend queue $out $next
        }
      }
    }
  }
  return $tree
}

# The true-polarity reset net that enters the gate in front of a register
proc reset_net_of {inst} {
  global resets
  set d [pin_net $inst D]
  foreach iterm [$d getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set net [$input getNet]
      if {[$input isInputSignal] && $net ne "NULL" && [dict exists $resets [$net getName]]
          && [dict get $resets [$net getName]]} {
        return $net
      }
    }
  }
  error "no reset net in front of [$inst getName]"
}

#------------------------------------------------------------------------------
# Base database and parasitics
#------------------------------------------------------------------------------

extract_separately $base_db $build/feco_before.spef

read_corners
read_db $base_db
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/parasitics.tcl
load_units
set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

remove_fillers
set base_snapshot [netlist_snapshot]
set base_instances 0
foreach inst [$block getInsts] {
  incr base_instances [is_logic_instance $inst]
}

read_mode func
read_spef $build/feco_before.spef
set before [timing_report feco_before]
puts "Base: $before"

#------------------------------------------------------------------------------
# Leaf arrivals
#------------------------------------------------------------------------------

# Leaves are the clock nets that drive flop clock pins. A leaf behind a
# clock gate is left out, since the new registers run every clock
proc gated {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set drivers_in [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $drivers_in] != 1} {
      return 0
    }
    set net [lindex $drivers_in 0]
  }
}

proc leaf_of_pin {iterm} {
  return [[$iterm getNet] getName]
}

# Late arrival of every flop clock pin at the slow corner, and the worst
# hold slack at the flop's data and scan inputs, by leaf
proc leaf_arrivals {} {
  set leaves [dict create]
  set early 1e9
  set late -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set name [$inst getName]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late  [expr {max($late, $arrival)}]
    set hold 1e9
    foreach pin {D SI} {
      set slack [get_property [get_pins $name/$pin] slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    set key [$net getName]
    if {![dict exists $leaves $key]} {
      dict set leaves $key [list $arrival $arrival $hold 0]
    }
    lassign [dict get $leaves $key] low high worst count
    dict set leaves $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
      [expr {min($worst, $hold)}] [incr count]]
  }
  return [list $early $late $leaves]
}

lassign [leaf_arrivals] early_before late_before leaves_before
# Insertion counts from the clk pin's one load, as the own checks count it
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
if {[llength $clock_loads] != 1} {
  error "the clk pin drives [llength $clock_loads] cell inputs, not one"
}
set insertion_pin [get_property [get_pins [lindex $clock_loads 0]] arrival_max_rise]
set skew_before      [expr {$late_before - $early_before}]
set insertion_before [expr {$late_before - $insertion_pin}]
puts [format "Register arrivals %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
  $early_before $late_before $skew_before $insertion_before]

# The estimate lumps a leaf's wire, so it reads every leaf a few ps early
# and its sinks alike. A leaf's change is therefore the difference of two
# estimates, before and after the edits, added to its extracted arrivals
# Changed nets, and every leaf net, take placement estimates and the rest
# keep their extracted parasitics
proc changed_net_names {snapshot} {
  lassign $snapshot instances nets
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net])} {
      lappend names [$net getName]
    }
  }
  return $names
}
proc estimate_changed {snapshot spef label {extra {}}} {
  global build
  set names [lsort -unique [concat [changed_net_names $snapshot] $extra]]
  set handle [open $build/$label.nets w]
  puts $handle [join $names \n]
  close $handle
  exec python3 flow/feco_spef.py $spef $build/$label.spef $build/$label.nets >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_spef $build/$label.spef
  return [llength $names]
}

set leaf_nets [dict keys $leaves_before]
estimate_changed $base_snapshot $build/feco_before.spef feco_base $leaf_nets
read_mode func
lassign [leaf_arrivals] early_estimate late_estimate leaves_estimate
read_spef $build/feco_before.spef

set eligible {}
set report [open $build/feco_leaves.rpt w]
puts $report [format "Register arrivals at SS %.1f to %.1f ps; a leaf is eligible %.1f ps inside at both ends, with hold slack of %.1f ps or more\n" \
  $early_before $late_before $leaf_guard_ps $leaf_hold_ps]
puts $report [format "%-28s %6s %9s %9s %9s %-12s %s" leaf sinks early_ps late_ps hold_ps driver verdict]
dict for {name entry} $leaves_before {
  lassign $entry low high hold count
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set verdict eligible
  if {$driver eq "NULL"} {
    set verdict "no driver"
  } elseif {[gated $net]} {
    set verdict gated
  } elseif {$low - $early_before < $leaf_guard_ps} {
    set verdict early
  } elseif {$late_before - $high < $leaf_guard_ps} {
    set verdict late
  } elseif {$hold < $leaf_hold_ps} {
    set verdict hold
  }
  puts $report [format "%-28s %6d %9.1f %9.1f %9.1f %-12s %s" $name $count $low $high $hold \
    [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] $verdict]
  if {$verdict eq "eligible"} {
    set box [$driver getBBox]
    lappend eligible [list $name $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
close $report
puts "Eligible leaves: [llength $eligible] of [dict size $leaves_before]"

#------------------------------------------------------------------------------
# Boundary of the delta
#------------------------------------------------------------------------------

set registers [register_index]
set resets    [reset_tree]

proc words_flop {word bit} {
  if {$word == 0 && $bit >= 10} {
    return [register "derotator/polarization\[0\].symbol_imag\[[expr {$bit - 10}]\]"]
  }
  return [register "derotator/polarization\[$word\].symbol_real\[$bit\]"]
}

# Input port bits and the base nets that they read
set delta_inputs [dict create]
dict set delta_inputs window_reset     [reset_net_of [register "window/valid_delay\[15\]"]]
dict set delta_inputs select_reset     [reset_net_of [register "select/best_valid"]]
dict set delta_inputs valid_delay_1_n  [pin_net [register "window/valid_delay\[1\]"] QN]
dict set delta_inputs valid_delay_15_n [pin_net [register "window/valid_delay\[15\]"] QN]
for {set bit 0} {$bit < 36} {incr bit} {
  dict set delta_inputs "group_value_n\[$bit\]" [pin_net [register "select/group_value\[$bit\]"] QN]
}
foreach bit {2 3} {
  dict set delta_inputs "choice\[$bit\]" [pin_net [register "select/best\[$bit\]"] D]
}
dict set delta_inputs best_valid_n [pin_net [register "select/best_valid"] QN]
dict set delta_inputs request_valid [$block findNet delayed_request_valid]
if {[dict get $delta_inputs request_valid] eq "NULL"} {
  error "no net delayed_request_valid"
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set delta_inputs "opcode\[$bit\]" [pin_net [words_flop 0 $bit] D]
}

# Output port bits and the register data pins that they drive; the pins'
# present nets become the matching inputs
set delta_outputs [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [words_flop 0 [expr {$bit + 8}]]
  dict set delta_inputs  "symbol_x_high\[$bit\]" [pin_net $flop D]
  dict set delta_outputs "words_x_high\[$bit\]"  $flop
}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [words_flop 1 $bit]
  dict set delta_inputs  "symbol_y_low\[$bit\]" [pin_net $flop D]
  dict set delta_outputs "words_y_low\[$bit\]"  $flop
}

#------------------------------------------------------------------------------
# Names of the patched netlist
#------------------------------------------------------------------------------

# New registers take the instance names of the patched RTL's synthesized
# netlist, so that the comparison pairs them by name
# The synthesized netlist keeps the hierarchy, so each register name is
# prefixed with its module's instance path
set patched [dict create]
set path ""
set handle [open $patched_synth]
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+\\\S+\$eq_engine\.(\S+)\s} $line -> path]} {
    set path [string map {. /} $path]
  } elseif {[regexp {^module\s} $line]} {
    set path ""
  } elseif {$path ne "" && [regexp {^\s*DFF\w+\s+(\\\S+)\s*\($} $line -> name]} {
    set name $path/[plain $name]
    dict set patched [lindex [split $name \$] 0] $name
  }
}
close $handle

proc unit_of_register {name} {
  if {[regexp {^(valid_delay|center_count)\[} $name]} {
    return window
  }
  return select
}

#------------------------------------------------------------------------------
# Insertion of the delta
#------------------------------------------------------------------------------

lassign [read_delta $delta_netlist] delta_cells delta_aliases
# An output bit keeps its port name, so that its driver is found
set alias [dict create]
foreach {left right} $delta_aliases {
  if {[dict exists $delta_outputs $left]} {
    dict set alias $right $left
  } else {
    dict set alias $left $right
  }
}
proc resolve {name} {
  global alias
  while {[dict exists $alias $name]} {
    set name [dict get $alias $name]
  }
  return $name
}

# Edits are listed by kind for the stage's record
set edits {}
proc edit {kind object name detail} {
  global edits
  lappend edits [list $kind $object $name $detail]
}

# The router and the resizer see every edit from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set held [hold_clock_tree]
set clock_cells {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [is_clock_net $net]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend clock_cells $inst
      }
    }
  }
}
global_route -start_incremental


#------------------------------------------------------------------------------
# Cells of the delta
#------------------------------------------------------------------------------

set scan_twin   [$db findMaster SDFHx1_ASAP7_75t_L]

# A gate belongs to the unit whose registers or pins it serves
proc unit_of_cell {pins} {
  set nets [lmap net [dict values $pins] {resolve $net}]
  foreach net $nets {
    if {[regexp {^(words_|symbol_|opcode|request_valid)} $net]} {
      return derotator
    }
  }
  foreach net $nets {
    if {[regexp {^(valid_delay|center_count|window_reset)} $net]} {
      return window
    }
  }
  return select
}

set delta_insts [dict create]
set new_flops {}
set new_gates {}
set counter 0
foreach cell $delta_cells {
  lassign $cell name master pins
  if {[string match DFF* $master]} {
    set register [lindex [split $name \$] 0]
    set full [unit_of_register $register]/$register
    if {![dict exists $patched $full]} {
      error "the patched netlist has no register $full"
    }
    set inst [odb::dbInst_create $block $scan_twin [string map {[ \\[ ] \\]} [dict get $patched $full]]]
    lappend new_flops $inst
  } else {
    set library [$db findMaster $master]
    if {$library eq "NULL"} {
      error "no master $master"
    }
    set inst [odb::dbInst_create $block $library "[unit_of_cell $pins]/feco_[incr counter]"]
    lappend new_gates $inst
  }
  dict set delta_insts $name $inst
  edit cone_cell cell [$inst getName] [[$inst getMaster] getName]
}

#------------------------------------------------------------------------------
# Nets of the delta
#------------------------------------------------------------------------------

# An input bit is a base net; an output bit takes a new net onto which the
# word register's data pin moves
set created_nets [dict create]
proc delta_net {name} {
  global delta_inputs delta_outputs created_nets block
  set name [resolve $name]
  if {[dict exists $delta_inputs $name]} {
    return [dict get $delta_inputs $name]
  }
  if {[dict exists $created_nets $name]} {
    return [dict get $created_nets $name]
  }
  set label [string map {[ _ ] {} $ _} $name]
  if {[dict exists $delta_outputs $name]} {
    set flop [dict get $delta_outputs $name]
    set old  [pin_net $flop D]
    set net  [odb::dbNet_create $block "derotator/feco_$label"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
    edit cone_pin pin "[$flop getName]/D" "[$old getName] -> [$net getName]"
  } else {
    set unit [expr {[regexp {^(valid_delay|center_count)} $name] ? "window" : "select"}]
    set net  [odb::dbNet_create $block "$unit/feco_$label"]
  }
  dict set created_nets $name $net
  return $net
}

foreach cell $delta_cells {
  lassign $cell name master pins
  set inst [dict get $delta_insts $name]
  dict for {pin net_name} $pins {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [delta_net $net_name]
    }
  }
}
dict for {name net} $created_nets {
  edit cone_net net [$net getName] new
}
set boundary [lsort -unique [dict values $delta_inputs]]
foreach net $boundary {
  set added [lmap iterm [$net getITerms] {
    expr {[lsearch -exact [concat $new_flops $new_gates] [$iterm getInst]] >= 0 ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  edit cone_net net [$net getName] "loads added: [join $added { }]"
}
puts "Delta: [llength $new_flops] registers and [llength $new_gates] gates, [dict size $created_nets] new nets, [llength $boundary] base nets read"

#------------------------------------------------------------------------------
# Anchors
#------------------------------------------------------------------------------

# Each new register is drawn to the base registers that its cone reads or
# feeds, and a register that meets only new ones to their mean
set anchor_of_port [dict create]
foreach {port register_name} [list valid_delay_1_n "window/valid_delay\[1\]" valid_delay_15_n "window/valid_delay\[15\]" \
    best_valid_n select/best_valid request_valid "derotator/request_stages\[0\]"] {
  dict set anchor_of_port $port [register $register_name]
}
for {set bit 0} {$bit < 36} {incr bit} {
  dict set anchor_of_port "group_value_n\[$bit\]" [register "select/group_value\[$bit\]"]
}
foreach bit {2 3} {
  dict set anchor_of_port "choice\[$bit\]" [register "select/best\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set anchor_of_port "opcode\[$bit\]" [words_flop 0 $bit]
}
dict for {port flop} $delta_outputs {
  dict set anchor_of_port $port $flop
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set anchor_of_port "symbol_x_high\[$bit\]" [dict get $delta_outputs "words_x_high\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set anchor_of_port "symbol_y_low\[$bit\]" [dict get $delta_outputs "words_y_low\[$bit\]"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver and loads of each delta net, by the pins' directions
proc is_output_pin {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}
set driver_of [dict create]
set loads_of  [dict create]
set delta_cells_by_name [dict create]
foreach cell $delta_cells {
  lassign $cell name master pins
  dict set delta_cells_by_name $name [list $master $pins]
  dict for {pin net} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[is_output_pin $master $pin]} {
      dict set driver_of [resolve $net] $name
    } else {
      dict lappend loads_of [resolve $net] $name
    }
  }
}

# Registers and ports at the ends of a register's fan-in and fan-out cones
proc cone_ends {name} {
  global driver_of loads_of delta_cells_by_name
  lassign [dict get $delta_cells_by_name $name] master pins
  set ends {}
  set seen [dict create]
  set queue [list [resolve [dict get $pins D]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $driver_of $net]} {
      lappend ends port:$net
      continue
    }
    set driver [dict get $driver_of $net]
    lassign [dict get $delta_cells_by_name $driver] driver_master driver_pins
    if {[string match DFF* $driver_master]} {
      lappend ends cell:$driver
      continue
    }
    dict for {pin input} $driver_pins {
      if {![is_output_pin $driver_master $pin]} {
        lappend queue [resolve $input]
      }
    }
  }
  set queue [list [resolve [dict get $pins QN]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen out:$net]} {
      continue
    }
    dict set seen out:$net 1
    lappend ends port:$net
    if {![dict exists $loads_of $net]} {
      continue
    }
    foreach load [dict get $loads_of $net] {
      lassign [dict get $delta_cells_by_name $load] load_master load_pins
      if {[string match DFF* $load_master]} {
        lappend ends cell:$load
        continue
      }
      dict for {pin output} $load_pins {
        if {[is_output_pin $load_master $pin]} {
          lappend queue [resolve $output]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

set flop_names [lmap cell $delta_cells {expr {[string match DFF* [lindex $cell 1]] ? [lindex $cell 0] : [continue]}}]
set fixed_points [dict create]
set peers [dict create]
foreach name $flop_names {
  set points {}
  set others {}
  foreach end [cone_ends $name] {
    lassign [split $end :] kind target
    set target [string range $end [string length $kind:] end]
    if {$kind eq "port" && [dict exists $anchor_of_port $target]} {
      lappend points [centre [dict get $anchor_of_port $target]]
    } elseif {$kind eq "cell" && $target ne $name} {
      lappend others $target
    }
  }
  dict set fixed_points $name $points
  dict set peers $name $others
}

set anchor [dict create]
foreach name $flop_names {
  dict set anchor $name [centre [register "select/best_valid"]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $flop_names {
    set xs {}
    set ys {}
    foreach point [dict get $fixed_points $name] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    foreach peer [dict get $peers $name] {
      lappend xs [lindex [dict get $anchor $peer] 0]
      lappend ys [lindex [dict get $anchor $peer] 1]
    }
    if {[llength $xs]} {
      dict set anchor $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

#------------------------------------------------------------------------------
# Leaves and placement of the new registers
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Base scan chains
#------------------------------------------------------------------------------

set chains {}
set handle [open $base_chains]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) (\S+) (\S+)$} $line -> index length input output]} {
    lappend chains [list $input $output {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chains end 2 [concat [lindex $chains end 2] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $base_chains: $line"
  }
}
close $handle
set added_to [lrepeat [llength $chains] 0]

# Chains that pass through each leaf, by the flops whose output feeds the
# next flop of the chain
set leaf_chains [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach member [lrange [lindex $chains $chain 2] 0 end-1] {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      error "chain $chain names a missing flop $member"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_chains $leaf] || $chain ni [dict get $leaf_chains $leaf]} {
      dict lappend leaf_chains $leaf $chain
    }
  }
}
set chain_cap [expr {([llength $flop_names] + [llength $chains] - 1) / [llength $chains]}]

# Nearest eligible leaf driver to each register's anchor, at most two new
# sinks a leaf. Registers with the farthest anchors choose first
set taken [dict create]
set leaf_of [dict create]
set chain_of [dict create]
set order {}
foreach name $flop_names {
  lassign [dict get $anchor $name] x y
  set best 1e12
  foreach leaf $eligible {
    lassign $leaf leaf_name driver lx ly
    set best [expr {min($best, abs($lx - $x) + abs($ly - $y))}]
  }
  lappend order [list $name $best]
}
set dbu_per_um [[$block getTech] getDbUnitsPerMicron]
set report [open $build/feco_leaves.rpt a]
puts $report "\nNew registers, their anchors and leaves\n"
puts $report [format "%-44s %-28s %10s %10s %8s" register leaf anchor_x_um anchor_y_um dist_um]
foreach entry [lsort -real -decreasing -index 1 $order] {
  set name [lindex $entry 0]
  lassign [dict get $anchor $name] x y
  set choice ""
  set best 1e12
  set cost 1e12
  foreach leaf $eligible {
    lassign $leaf leaf_name driver lx ly
    if {([dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= $sinks_per_leaf)
        || ![dict exists $leaf_chains $leaf_name]} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    foreach chain [dict get $leaf_chains $leaf_name] {
      set added [lindex $added_to $chain]
      if {$added >= $chain_cap} {
        continue
      }
      set score [expr {$distance + $chain_weight_um * $dbu_per_um * $added}]
      if {$score < $cost} {
        set cost $score
        set best $distance
        set choice [list {*}$leaf $chain]
      }
    }
  }
  if {$choice eq ""} {
    error "no eligible leaf left for $name"
  }
  lassign $choice leaf_name driver lx ly chain
  dict incr taken $leaf_name
  dict set leaf_of $name $leaf_name
  dict set chain_of $name $chain
  lset added_to $chain [expr {[lindex $added_to $chain] + 1}]
  set inst [dict get $delta_insts $name]
  set leaf_net [$block findNet $leaf_name]
  $leaf_net setDoNotTouch 0
  [$inst findITerm CLK] connect $leaf_net
  $leaf_net setDoNotTouch 1
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
  puts $report [format "%-44s %-28s %10.2f %10.2f %8.2f" [$inst getName] $leaf_name \
    [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}] [expr {$best / double($dbu_per_um)}]]
}
close $report
dict for {leaf count} $taken {
  set sinks [lmap name $flop_names {expr {[dict get $leaf_of $name] eq $leaf ? "[[dict get $delta_insts $name] getName]/CLK" : [continue]}}]
  edit leaf_net net $leaf "sinks added: [join $sinks { }]"
}
puts "Leaves taken: [dict size $taken]"

# Gates at the mean of the cells on their nets, new registers included
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && [$inst getPlacementStatus] ne "NONE"} {
      lappend points [centre $inst]
    }
  }
  return $points
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach point [net_points $net $inst] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}

#------------------------------------------------------------------------------
# Scan stitching
#------------------------------------------------------------------------------

# Each new register goes into a chain after a flop of its own leaf, on the
# chain with the fewest new flops so far, and before a flop of the same leaf
# where there is one. The later flop's scan input takes the new register's
# output

foreach name $flop_names {
  set flop [dict get $delta_insts $name]
  set leaf [dict get $leaf_of $name]
  set best ""
  foreach chain [list [dict get $chain_of $name]] {
    set members [lindex $chains $chain 2]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set first [$block findInst [lindex $members $index]]
      set next  [$block findInst [lindex $members [expr {$index + 1}]]]
      if {$first eq "NULL" || $next eq "NULL"} {
        error "chain $chain names a missing flop near [lindex $members $index]"
      }
      if {[[[$first findITerm CLK] getNet] getName] ne $leaf} {
        continue
      }
      set same [expr {[[[$next findITerm CLK] getNet] getName] eq $leaf}]
      lassign [centre $first] fx fy
      lassign [centre $flop] nx ny
      set score [list 0 [expr {!$same}] [expr {abs($fx - $nx) + abs($fy - $ny)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && ([lindex $score 1] < [lindex $best 0 1]
              || ([lindex $score 1] == [lindex $best 0 1] && [lindex $score 2] < [lindex $best 0 2])))} {
        set best [list $score $chain $index $next]
      }
    }
  }
  if {$best eq ""} {
    error "no chain passes through $leaf for $name"
  }
  lassign $best score chain index next
  set shift_in [pin_net $next SI]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  # The scan enable comes from the next flop's own branch of the scan_en
  # tree, so that no branch takes more than a few new loads
  set enable [pin_net $next SE]
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $shift_in
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  edit cone_net net [$enable getName] "loads added: [$flop getName]/SE"
  edit scan_input pin "[$next getName]/SI" "[$shift_in getName] -> [$output getName]"
  edit cone_net net [$shift_in getName] "loads added: [$flop getName]/SI"
  set members [lindex $chains $chain 2]
  lset chains $chain 2 [linsert $members [expr {$index + 1}] [$flop getName]]
}
puts "New flops by chain: $added_to"

set handle [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain input output members
  puts $handle "chain $index length [llength $members] $input $output"
  foreach member $members {
    puts $handle "  $member"
  }
  incr index
}
close $handle

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------

# Every base cell stays locked, so that only the new cells find sites
legalize_changed $base_snapshot $max_displacement
set cone_snapshot [netlist_snapshot]

#------------------------------------------------------------------------------
# Skew, insertion and hold before routing
#------------------------------------------------------------------------------

estimate_changed $base_snapshot $build/feco_before.spef feco_cone $leaf_nets
read_mode func
lassign [leaf_arrivals] early_after late_after leaves_after
set early_predicted 1e9
set late_predicted -1e9
set leaf_lines {}
set shift_of [dict create]
dict for {leaf entry} $leaves_before {
  lassign $entry low0 high0 hold0
  lassign [dict get $leaves_estimate $leaf] low_e0 high_e0
  lassign [dict get $leaves_after $leaf] low_e1 high_e1
  set low1  [expr {$low0 + $low_e1 - $low_e0}]
  set high1 [expr {$high0 + $high_e1 - $high_e0}]
  dict set shift_of $leaf [expr {max(0.0, $low_e1 - $low_e0, $high_e1 - $high_e0)}]
  set early_predicted [expr {min($early_predicted, $low1)}]
  set late_predicted  [expr {max($late_predicted, $high1)}]
  if {[dict exists $taken $leaf]} {
    lappend leaf_lines [format "%-28s %2d new  early %6.1f -> %6.1f  late %6.1f -> %6.1f  hold %6.1f -> %6.1f ps" \
      $leaf [dict get $taken $leaf] $low0 $low1 $high0 $high1 $hold0 [expr {$hold0 - [dict get $shift_of $leaf]}]]
  }
}
set skew_after      [expr {$late_predicted - $early_predicted}]
set insertion_after [expr {$late_predicted - $insertion_pin}]
set worst_leaf_hold 1e9
# Hold of the leaves' base sinks falls by the leaf's delay; the new
# registers' own paths are repaired below
dict for {leaf count} $taken {
  lassign [dict get $leaves_before $leaf] low0 high0 hold0
  set worst_leaf_hold [expr {min($worst_leaf_hold, $hold0 - [dict get $shift_of $leaf])}]
}
set report [open $build/feco_leaves.rpt a]
puts $report "\nLeaves before routing: extracted arrivals and hold, plus each leaf's change between two placement estimates\n"
puts $report [join $leaf_lines \n]
puts $report [format "\nSkew %.1f -> %.1f ps (limit %.1f), insertion %.1f -> %.1f ps (limit %.1f), worst hold of the leaves' base sinks %.1f ps" \
  $skew_before $skew_after $skew_limit_ps $insertion_before $insertion_after $insertion_limit_ps $worst_leaf_hold]
close $report
puts [exec tail -1 $build/feco_leaves.rpt]
if {$skew_after > $skew_limit_ps || $skew_after > $skew_before + 0.5 || $insertion_after > $insertion_limit_ps
    || $insertion_after > $insertion_before + 0.5 || $worst_leaf_hold < 0} {
  error "the new sinks miss skew, insertion or hold before routing (see $build/feco_leaves.rpt)"
}

#------------------------------------------------------------------------------
# Setup and hold repair
#------------------------------------------------------------------------------

# The tree's cells and nets stay held, and sequential cells keep their
# footprint, so the resizer edits data cells only
set_dont_use [get_lib_cells {*/SDFHx[2-9]* */SDFL* */DFF* */DHL* */DLL* */ICGx[2-9]*}]
set repair_snapshot [netlist_snapshot]
read_mode func

# Slew first: in r49 the quality read's select, one gate's output across 18
# word registers, reached 379 ps. The clock gates are held as drivers of
# clock nets, and the resizer stops on a data net that reaches a held gate's
# enable, so the gates are released for this repair alone, as in the ECO
# revision's stage; their clock nets stay held
set held_gates [lmap object $held {
  expr {[string match *_p_odb__dbInst $object] && [string match ICG* [[$object getMaster] getName]] ? $object : [continue]}
}]
release_held $held_gates
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
foreach gate $held_gates {
  $gate setDoNotTouch 1
}
read_mode func
routed_setup_repair $setup_margin -skip_buffer_removal
repair_hold $hold_margin
read_mode shift
repair_hold $hold_margin
read_mode func
if {[slvt_pct] > $slvt_cap_pct} {
  error "SLVT cells at [slvt_pct]% exceed the cap of $slvt_cap_pct%"
}
legalize_changed $base_snapshot $max_displacement
release_held $held
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

set changes [instance_changes $base_snapshot]
set moved_pct [expr {100.0 * [llength [dict get $changes moved]] / $base_instances}]
if {$moved_pct > $moved_cap_pct} {
  error [format "%.2f%% of the base's instances moved, over the cap of %.1f%%" $moved_pct $moved_cap_pct]
}

#------------------------------------------------------------------------------
# Local reroute
#------------------------------------------------------------------------------


# Every signal wire by the size of its encoding, its shape count and a
# checksum of its shapes, for the edit list. A rerouted net can come back
# on another path with the same size and count, so the shapes count too
proc wire_fingerprints {} {
  set fingerprints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set fingerprints [$net getName] [list [$wire length] [$wire count] [zlib crc32 [wire_shapes $wire]]]
    }
  }
  return $fingerprints
}

# Clock nets other than the new sinks' leaves are held as special wiring
set touched [touched_nets $base_snapshot $changes]
set signatures [wire_signatures]
set fingerprints [wire_fingerprints]
set rerouted [reroute_touched $touched feco 1]
set markers  [drt::detailed_route_num_drvs]
set left     [llength [unrouted_nets]]
set beyond   [lmap name [changed_wires $signatures] {
  expr {$name in $rerouted ? [continue] : $name}
}]
puts "Nets rerouted: [llength $rerouted] given to the router, [llength $beyond] more changed by it"

filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db      $build/routed.odb

lassign [compare_frozen_wiring $base_db $build/routed.odb] clock_nets special_nets differ
set leaf_keys [lmap leaf [dict keys $taken] {string cat clock: $leaf}]
set unexpected [lmap key $differ {expr {$key in $leaf_keys ? [continue] : $key}}]
if {$markers || $left || [llength $unexpected]} {
  error "the functional ECO left $markers router markers, $left unrouted nets and [llength $unexpected] changed frozen objects: [lrange $unexpected 0 9]"
}

#------------------------------------------------------------------------------
# Edits by kind
#------------------------------------------------------------------------------

# Cone edits were listed as made. The rest of the difference from the base
# is the repair's and the legalizer's
set cone_cells [lmap inst [concat $new_flops $new_gates] {$inst getName}]
foreach inst [dict get $changes added] {
  if {[$inst getName] ni $cone_cells} {
    edit repair_cell cell [$inst getName] "- -> [[$inst getMaster] getName]"
  }
}
lassign $base_snapshot base_instances_dict base_nets
foreach kind {resized swapped} {
  foreach inst [dict get $changes $kind] {
    edit repair_cell cell [$inst getName] "[lindex [dict get $base_instances_dict [$inst getName]] 0] -> [[$inst getMaster] getName]"
  }
}
foreach name [dict get $changes removed] {
  edit repair_cell cell $name "[lindex [dict get $base_instances_dict $name] 0] -> -"
}
foreach inst [dict get $changes moved] {
  if {[$inst getName] ni $cone_cells} {
    lassign [dict get $base_instances_dict [$inst getName]] master x y
    edit moved cell [$inst getName] "$x $y -> [join [$inst getLocation] { }]"
  }
}
set cone_net_names [lmap entry $edits {expr {[lindex $entry 0] in {cone_net leaf_net} ? [lindex $entry 2] : [continue]}}]
lassign $cone_snapshot cone_instances cone_nets
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set after_cone [expr {[dict exists $cone_nets $name] ? [dict get $cone_nets $name] : "absent"}]
  if {$after_cone ne $pins} {
    edit repair_net net $name "pins [llength $pins]"
  } elseif {(![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins) && $name ni $cone_net_names} {
    edit unlisted net $name "pins changed outside the listed edits"
  }
}

# A net given to the router that came back with its old wire is no edit
set routed_wires [wire_fingerprints]
set given [dict create]
foreach name $rerouted {
  dict set given $name 1
  set before [expr {[dict exists $fingerprints $name] ? [dict get $fingerprints $name] : ""}]
  set after  [expr {[dict exists $routed_wires $name] ? [dict get $routed_wires $name] : ""}]
  if {$before ne $after} {
    edit rerouted net $name given
  }
}
dict for {name fingerprint} $routed_wires {
  if {![dict exists $given $name] && [dict exists $fingerprints $name] && [dict get $fingerprints $name] ne $fingerprint} {
    edit rerouted net $name beyond
  }
}

# One line for each object, as the database holds it. A scan input
# stitched again for the second new flop of its leaf keeps the net that it
# left first, a cone net that gained loads twice lists them all, and a cone
# cell that the repair resized takes its new master. The scan input of a
# new flop belongs to its cell and is not listed
set listed [dict create]
foreach entry $edits {
  lassign $entry kind object name detail
  set key [list $kind $name]
  if {![dict exists $listed $key]} {
    dict set listed $key [list $object $detail]
  } elseif {[regexp {^loads added: (.*)$} $detail -> loads] && [string match "loads added: *" [lindex [dict get $listed $key] 1]]} {
    dict set listed $key [list $object "[lindex [dict get $listed $key] 1] $loads"]
  }
}
set handle [open $build/feco_edits.tsv w]
dict for {key entry} $listed {
  lassign $key kind name
  lassign $entry object detail
  if {$kind eq "cone_cell"} {
    set detail [[[$block findInst $name] getMaster] getName]
  } elseif {$kind in {cone_pin scan_input}} {
    set cell [file dirname $name]
    if {$kind eq "scan_input" && $cell in $cone_cells} {
      continue
    }
    set old [lindex [split [string map {" -> " \x01} $detail] \x01] 0]
    set net [[[$block findInst $cell] findITerm [file tail $name]] getNet]
    set detail "$old -> [$net getName]"
  }
  puts $handle [join [list $kind $object $name $detail] \t]
}
close $handle

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# The database is written, so extraction may now rewrite this session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
read_mode func

set summary [timing_report routed]
lappend summary {*}[change_figures $changes]
lappend summary cone_registers  [llength $new_flops]
lappend summary cone_gates      [llength $new_gates]
lappend summary leaves_taken    [dict size $taken]
lappend summary moved_pct       [format %.2f $moved_pct]
lappend summary nets_touched    [dict size $touched]
lappend summary nets_rerouted   [llength $rerouted]
lappend summary nets_changed_beyond [llength $beyond]
lappend summary router_markers  $markers
lappend summary frozen_checked  [expr {$clock_nets + $special_nets}]
lappend summary leaf_nets_rerouted [llength [lmap key $differ {expr {$key in $leaf_keys ? $key : [continue]}}]]
lappend summary skew_before_ps  [format %.1f $skew_before]
lappend summary skew_placed_ps  [format %.1f $skew_after]
lappend summary slvt_pct        [slvt_pct]
lappend summary feco_s          [expr {[clock seconds] - $start}]
stage_summary feco $summary

# Worst paths through the new and changed cells, in each mode and corner
set changed_cells [lmap entry $edits {expr {[lindex $entry 0] eq "cone_pin" ? [file dirname [lindex $entry 2]] : [continue]}}]
set through {}
foreach name [concat $cone_cells $changed_cells] {
  lappend through {*}[get_pins $name/*]
}
set handle [open $build/feco_paths.rpt w]
puts $handle "Worst paths through the cells of the change, routed and extracted\n"
close $handle
foreach mode {func shift} {
  read_mode $mode
  foreach {delay scene} {max slow min fast min slow} {
    set handle [open $build/feco_paths.rpt a]
    puts $handle "\n$mode, $delay, $scene"
    close $handle
    report_checks -path_delay $delay -scenes $scene -through $through -group_path_count 3 -digits 1 \
      -format end >> $build/feco_paths.rpt
  }
}
read_mode func
report_checks -path_delay max -scenes slow -through $through -digits 1 -format full_clock_expanded >> $build/feco_paths.rpt
