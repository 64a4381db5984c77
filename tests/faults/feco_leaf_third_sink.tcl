#==============================================================================
# feco_leaf_third_sink.tcl
# Fault: a listed leaf given a third new register
#==============================================================================

# The listed leaf with the most new registers gets copies of one of them,
# each listed as a cone cell, until it holds three new sinks. The copies
# take the data and scan enable nets of the register copied, so that only
# the leaf's sink count breaks a rule
set leaf     ""
set template ""
set sinks    {}
dict for {name detail} [dict get $edits leaf_net] {
  set net [$feco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_listed cone_cell [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  if {[llength $registers] > [llength $sinks]} {
    set leaf $net
    set sinks $registers
  }
}
if {$leaf eq ""} {
  error "no listed leaf holds a new register"
}

set template [lindex $sinks 0]
set master   [$template getMaster]
for {set copy 1} {[llength $sinks] < 3} {incr copy} {
  set name [$template getName]_copy$copy
  set inst [odb::dbInst_create $feco_block $master $name]
  $inst setLocation {*}[$template getLocation]
  $inst setPlacementStatus PLACED
  foreach terminal {CLK D SE VDD VSS} {
    set net [[$template findITerm $terminal] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $terminal] connect $net
    }
  }
  add_listed_edit cone_cell $name [$master getName]
  lappend sinks $inst
  puts "Added $name on [$leaf getName]"
}
puts "Fault object: [$leaf getName]"
