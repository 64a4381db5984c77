#==============================================================================
# place.tcl
# Timing-driven global placement and scan stitching
#==============================================================================

source flow/common.tcl
source flow/report.tcl

load_stage pdn
load_units
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# One tie cell for each tied pin, beside its load, so that each tied scan
# output can also be freed alone at stitching
set tie_tag [lindex $vt_tags 0]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$tie_tag/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_tag/H]
write_stage place_global

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set bbox [$inst getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# The first stage of the reset synchronizer, whose D comes from rst_n through
# nothing but buffers and inverters
proc first_stages {} {
  set found {}
  set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
  foreach iterm [$reset_net getITerms] {
    set seen [list $iterm]
    while {[llength $seen]} {
      set iterm [lindex $seen 0]
      set seen  [lrange $seen 1 end]
      set inst  [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
          lappend found $inst
        }
        continue
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend seen {*}[[$output getNet] getITerms]
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set first_stages [first_stages]

# Chains take horizontal bands of equal flop count, south to north. Each runs
# west to east in columns, up one column and down the next
set scan_enable [port_net scan_en]
set column      [dbu $scan_column]
set count       [llength $flops]
set start       0
set chains      {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set band   [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set ordered {}
  foreach flop $band {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    lappend ordered [list $inst $slot [expr {$slot % 2 ? -$y : $y}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lmap flop $ordered {lindex $flop 0}]

  # No chain ends on the first synchronizer stage, whose output may be
  # metastable in capture
  if {[lindex $ordered end] in $first_stages} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $chains]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low; the tie goes and the last flop drives it
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied   [$output getNet]
  $output disconnect
  $output connect $previous
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  lappend chains $ordered
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

write_stage place

set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $report "chain $index length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

estimate_parasitics -placement
set summary [timing_report place]
lappend summary utilization_pct [utilization_pct]
lappend summary {*}[density_report place]
lappend summary scan_chain_lengths [join [lmap chain $chains {llength $chain}] ,]
stage_summary place $summary
save_picture place
