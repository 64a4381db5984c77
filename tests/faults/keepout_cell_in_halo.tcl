#==============================================================================
# keepout_cell_in_halo.tcl
# Fault: one logic cell moved into a macro halo
#==============================================================================

# The first movable logic cell goes 0.5 um east of a distance SRAM, on the
# open side behind it, inside its 2 um halo
set block [ord::get_db_block]
set macro ""
set cell  ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$macro eq "" && [instance_unit [$inst getName]] eq $distance_unit} {
      set macro $inst
    }
  } elseif {$cell eq "" && [$inst isPlaced] && ![$inst isFixed] && [$master getType] eq "CORE"} {
    set cell $inst
  }
}
set bbox   [$macro getBBox]
set offset [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
$cell setLocation [expr {[$bbox xMax] + $offset}] [expr {[$bbox yMin] + 4 * $offset}]
puts "Moved [$cell getName] beside [$macro getName]"
