#==============================================================================
# turned_macro.tcl
# Fault: one sample SRAM turned, its pins against its partner
#==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [string match sample_delay/* [$inst getName]]} {
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}
