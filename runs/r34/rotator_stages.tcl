#==============================================================================
# rotator_stages.tcl
# Rotator power split by pipeline stage
#==============================================================================

set database $::env(DATABASE)
set table    $::env(POWER_TABLE)
set result   $::env(RESULT)

read_db $database
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Power table
#------------------------------------------------------------------------------

set power {}
set rows [open $table]
gets $rows header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $table: $header"
}
while {[gets $rows line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $internal $switching $leakage]
}
close $rows

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc rotator_of {inst} {
  if {[regexp {^phase\[(\d+)\]\.rotator/} [plain $inst] -> index]} {
    return $index
  }
  return ""
}

#------------------------------------------------------------------------------
# Stage of each register
#------------------------------------------------------------------------------

set stage_patterns {
  broadcast {polarization\[\d\]\.(in_phase|quadrature)\[}
  products  {polarization\[\d\]\.(in_phase_cosine|quadrature_sine|quadrature_cosine|in_phase_minus_sine|in_phase_low|quadrature_low)\[}
  sums      {polarization\[\d\]\.error_(in_phase|quadrature)\[}
  squares   {/squares\[}
  distance  {/distance\[}
  valid     {_valid\$}
}

set registers {}
set register_stage {}
set rotator_cells {}
foreach inst [$block getInsts] {
  set index [rotator_of $inst]
  if {$index eq ""} {
    continue
  }
  lappend rotator_cells $inst
  if {![sequential $inst]} {
    continue
  }
  set stage ""
  foreach {name pattern} $stage_patterns {
    if {[regexp $pattern [plain $inst]]} {
      set stage $name
      break
    }
  }
  if {$stage eq ""} {
    error "register [plain $inst] matches no stage"
  }
  dict lappend registers $stage $inst
  dict set register_stage $inst $stage
}

#------------------------------------------------------------------------------
# Fan-in cones
#------------------------------------------------------------------------------

# Walk back from each register's D pin through combinational cells and stop
# at registers, macros and ports. Buffers and repair cells on a net join the
# cone that they feed.
set cones {}
dict for {stage flops} $registers {
  set seen {}
  set work {}
  foreach flop $flops {
    lappend work [[$flop findITerm D] getNet]
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[sequential $driver] || [dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend work [$input getNet]
        }
      }
    }
  }
  dict for {inst flag} $seen {
    dict lappend cones $inst $stage
  }
}

#------------------------------------------------------------------------------
# Rotator cells by stage
#------------------------------------------------------------------------------

# What a cell outside every cone drives, to name it in the table
proc load_kinds {inst} {
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set target [$load getInst]
      set unit [expr {[string match */* [plain $target]] ? [lindex [split [plain $target] /] 0] : "top level"}]
      if {[regexp {^phase\[\d+\]\.rotator$} $unit]} {
        set unit "a rotator"
      }
      if {[sequential $target]} {
        lappend kinds "[regsub {\[\d+\]} [[$load getMTerm] getName] {}] pin in $unit"
      } else {
        lappend kinds "logic in $unit"
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend kinds port
    }
  }
  if {![llength $kinds]} {
    lappend kinds nothing
  }
  return [lsort -unique $kinds]
}

# Sums of cells, registers, internal, switching and leakage in mW
proc add {name key figures flop} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0 0.0 0.0 0.0}
  }
  set row [dict get $table $key]
  lset row 0 [expr {[lindex $row 0] + 1}]
  lset row 1 [expr {[lindex $row 1] + $flop}]
  foreach position {2 3 4} value $figures {
    lset row $position [expr {[lindex $row $position] + $value * 1e3}]
  }
  dict set table $key $row
}

set totals {}
set register_totals {}
set by_rotator {}
set others {}
foreach inst $rotator_cells {
  set flop [dict exists $register_stage $inst]
  if {$flop} {
    set stage [dict get $register_stage $inst]
  } elseif {[dict exists $cones $inst]} {
    set stages [lsort -unique [dict get $cones $inst]]
    set stage [expr {[llength $stages] == 1 ? $stages : "shared [join $stages +]"}]
  } else {
    set stage "outside every cone"
    dict incr others "[regsub {x[0-9p]+f?_ASAP7.*} [[$inst getMaster] getName] {}] driving [join [load_kinds $inst] {, }]"
  }
  set figures [dict get $power [plain $inst]]
  add totals $stage $figures $flop
  add by_rotator [list [rotator_of $inst] $stage] $figures $flop
  if {$flop} {
    add register_totals $stage $figures $flop
  }
  if {[regexp {\.(quadrature_sine|in_phase_minus_sine)\[} [plain $inst]]} {
    add register_totals sine $figures $flop
  }
  if {[regexp {^INVx1_} [[$inst getMaster] getName]]} {
    add register_totals inverter $figures $flop
  }
}

proc total {row} {
  return [expr {[lindex $row 2] + [lindex $row 3] + [lindex $row 4]}]
}

#------------------------------------------------------------------------------
# Symbol bus and clock leaves outside the rotators
#------------------------------------------------------------------------------

set bus_cells {}
dict for {inst stages} $cones {
  if {[rotator_of $inst] eq "" && "broadcast" in $stages} {
    lappend bus_cells $inst
  }
}

set leaves {}
dict for {inst stage} $register_stage {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr leaves [$iterm getInst]
    }
  }
}
set sinks 0
dict for {leaf count} $leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      incr sinks [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
}

proc summed {cells} {
  global power
  set row [list [llength $cells] 0 0.0 0.0 0.0]
  foreach inst $cells {
    foreach position {2 3 4} value [dict get $power [plain $inst]] {
      lset row $position [expr {[lindex $row $position] + $value * 1e3}]
    }
  }
  return $row
}

proc row_line {name row all} {
  lassign $row count flops internal switching leakage
  set share [expr {$all > 0 ? [format "%5.1f%%" [expr {100.0 * [total $row] / $all}]] : ""}]
  return [format "%-36s %6d %9d %9.3f %9.3f %9.3f %9.3f %6s" $name $count $flops $internal $switching $leakage [total $row] $share]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set out [open $result w]
puts $out "# Read $database and the sign-off power table $table; made by runs/r34/rotator_stages.tcl"
puts $out ""
puts $out "Power of the 12 rotators by pipeline stage, in mW at TT on the workload."
puts $out ""
set heading [format "%-36s %6s %9s %9s %9s %9s %9s %6s" Stage cells registers internal switching leakage total share]
puts $out $heading

set sum {0 0 0.0 0.0 0.0}
dict for {stage row} $totals {
  set sum [lmap left $sum right $row {expr {$left + $right}}]
}
set all [total $sum]
set order {broadcast products sums squares distance valid}
set stages [concat $order [lsort [lsearch -all -inline -not -regexp [dict keys $totals] "^([join $order |])\$"]]]
foreach stage $stages {
  puts $out [row_line $stage [dict get $totals $stage] $all]
}
puts $out [row_line "all rotator cells" $sum 0]
puts $out [row_line "clock gates and clock buffers" {0 0 0 0 0} 0]

puts $out ""
puts $out "The registers alone, included above:"
puts $out ""
puts $out $heading
foreach stage $order {
  puts $out [row_line $stage [dict get $register_totals $stage] $all]
}

puts $out ""
puts $out "Cells outside every cone, by kind and load:"
dict for {kind count} $others {
  puts $out [format "  %5d  %s" $count $kind]
}

#------------------------------------------------------------------------------
# Pairs of opposite phases
#------------------------------------------------------------------------------

puts $out ""
puts $out "Broadcast and products (shared by a pair) and the rest of each member, mW:"
puts $out ""
puts $out [format "%-6s %9s %9s %9s %9s" pair shared shared rest rest]
set kept_mean 0.0
set kept_least 0.0
for {set index 0} {$index < 6} {incr index} {
  set pair {}
  foreach member [list $index [expr {11 - $index}]] {
    set shared 0.0
    set rest 0.0
    dict for {key row} $by_rotator {
      lassign $key rotator stage
      if {$rotator != $member} {
        continue
      }
      if {$stage in {broadcast products}} {
        set shared [expr {$shared + [total $row]}]
      } else {
        set rest [expr {$rest + [total $row]}]
      }
    }
    lappend pair $shared $rest
  }
  lassign $pair first_shared first_rest second_shared second_rest
  set kept_mean [expr {$kept_mean + ($first_shared + $second_shared) / 2}]
  set kept_least [expr {$kept_least + min($first_shared, $second_shared)}]
  puts $out [format "%2d,%-3d %9.3f %9.3f %9.3f %9.3f" $index [expr {11 - $index}] $first_shared $second_shared $first_rest $second_rest]
}

#------------------------------------------------------------------------------
# Symbol bus and clock leaves
#------------------------------------------------------------------------------

set bus [summed $bus_cells]
set bus_units {}
set kinds {}
foreach inst $bus_cells {
  set unit [expr {[string match */* [plain $inst]] ? [lindex [split [plain $inst] /] 0] : "top level"}]
  dict lappend bus_units $unit $inst
  dict incr kinds "[[$inst getMaster] getName] in $unit"
}
puts $out ""
puts $out "Cells outside the rotators in the broadcast registers' fan-in (the symbol bus buffers):"
puts $out ""
puts $out $heading
dict for {unit cells} $bus_units {
  puts $out [row_line "symbol bus cells in $unit" [summed $cells] 0]
}
puts $out [row_line "symbol bus cells" $bus 0]
foreach kind [lsort [dict keys $kinds]] {
  puts $out [format "  %5d  %s" [dict get $kinds $kind] $kind]
}

set clock [summed [dict keys $leaves]]
set rotator_sinks [::tcl::mathop::+ {*}[dict values $leaves]]
puts $out ""
puts $out "Clock tree cells that drive rotator registers, with $rotator_sinks rotator registers among their $sinks sinks:"
puts $out ""
puts $out $heading
puts $out [row_line "clock leaves" $clock 0]

#------------------------------------------------------------------------------
# Pairing estimate
#------------------------------------------------------------------------------

# A pair keeps one copy of the broadcast and products. The kept product
# registers drive both members' sums, so their output load (their switching)
# stays. One member of a pair adds the complement of each sine product.
set removed_registers [expr {([lindex [dict get $register_totals broadcast] 1] + [lindex [dict get $register_totals products] 1]) / 2}]
set product_load [expr {[lindex [dict get $register_totals products] 3] / 2}]
set complements [expr {[lindex [dict get $register_totals sine] 1] / 2}]
set inverter [expr {[total [dict get $register_totals inverter]] / [lindex [dict get $register_totals inverter] 0]}]
set complement_power [expr {$complements * $inverter}]
set bus_saved [expr {[total $bus] / 2}]
set clock_saved [expr {[total $clock] * $removed_registers / $sinks}]
set low [expr {$kept_least - $product_load - $complement_power}]
set high [expr {$kept_mean + $bus_saved + $clock_saved}]

puts $out ""
puts $out "Pairing estimate, mW:"
puts $out ""
puts $out [format "  %-62s %7.3f" "half of broadcast and products, pair means" $kept_mean]
puts $out [format "  %-62s %7.3f" "the smaller member's broadcast and products, summed over pairs" $kept_least]
puts $out [format "  %-62s %7.3f" "switching of the product registers kept for the second member" $product_load]
puts $out [format "  %-62s %7.3f" "[format %d $complements] complement inverters at [format %.2f [expr {$inverter * 1e3}]] uW (rotator INVx1 mean)" $complement_power]
puts $out [format "  %-62s %7.3f" "half of the symbol bus buffers" $bus_saved]
puts $out [format "  %-62s %7.3f" "clock leaves for [format %d $removed_registers] fewer of $sinks sinks" $clock_saved]
puts $out [format "  %-62s %7.3f to %.3f" "gain" $low $high]
close $out
