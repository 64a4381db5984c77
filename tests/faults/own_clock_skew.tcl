#==============================================================================
# own_clock_skew.tcl
# Fault: one flop clocked from the tree's root
#==============================================================================

# The flop nearest a root buffer leaves its leaf for the root's output,
# so it sees about a third of the insertion delay while every other flop
# keeps its own. A pin beside the root's driver leaves the trunk's delay as
# it was, and the clk pin keeps its single load
set block [ord::get_db_block]

proc only_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "[$net getName] drives [llength $loads] cell inputs, not one"
  }
  return [lindex $loads 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# clk pin, port buffer, and the first of the tree roots that it drives
set port_buffer [[only_load [[$block findBTerm clk] getNet]] getInst]
set roots [lmap iterm [[output_net $port_buffer] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
set root_buffer [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] 0]
set root        [output_net $root_buffer]
lassign [$root_buffer getLocation] root_x root_y

set nearest ""
set distance 1e18
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set here [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$here < $distance} {
    set nearest  $inst
    set distance $here
  }
}
set clock_pin [$nearest findITerm CLK]
$clock_pin disconnect
$clock_pin connect $root
