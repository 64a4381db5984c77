#==============================================================================
# missing_halo.tcl
# Fault: one distance SRAM without its halo
#==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [instance_unit [$inst getName]] eq $distance_unit} {
    odb::dbBox_destroy [$inst getHalo]
    break
  }
}
