#==============================================================================
# feco_stray_edit.tcl
# Fault: one unlisted logic pin moved to another net
#==============================================================================

# The first two-input cell whose cell, pins and nets the list leaves alone
# gets its A input tied to its B input's net, a logic change that no edit
# kind covers
proc stray_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [is_clock_net $net]} {
    return ""
  }
  foreach kind {cone_net leaf_net repair_net rerouted} {
    if {[is_listed $kind [$net getName]]} {
      return ""
    }
  }
  return $net
}

set stray ""
foreach inst [$feco_block getInsts] {
  set name [$inst getName]
  set first  [$inst findITerm A]
  set second [$inst findITerm B]
  if {$first eq "NULL" || $second eq "NULL" || [is_listed cone_cell $name] || [is_listed repair_cell $name]
      || [is_listed moved $name] || [is_listed cone_pin $name/A] || [is_listed scan_input $name/A]} {
    continue
  }
  set first_net  [stray_net $first]
  set second_net [stray_net $second]
  if {$first_net ne "" && $second_net ne "" && $first_net ne $second_net} {
    set stray $name/A
    $first connect $second_net
    puts "Fault object: $stray"
    puts "Moved $stray from [$first_net getName] to [$second_net getName]"
    break
  }
}
if {$stray eq ""} {
  error "no unlisted two-input cell found"
}
