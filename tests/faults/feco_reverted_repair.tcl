#==============================================================================
# feco_reverted_repair.tcl
# Fault: a listed repair resize taken back
#==============================================================================

# The first listed cell that repair resized or swapped gets its old master
# back, so its listed edit describes a change that the database lacks
set reverted ""
dict for {name detail} [dict get $edits repair_cell] {
  set masters [arrow $detail]
  set inst [$feco_block findInst $name]
  if {![llength $masters] || $inst eq "NULL"} {
    continue
  }
  set old [[ord::get_db] findMaster [lindex $masters 0]]
  if {$old ne "NULL" && [$old getName] ne [[$inst getMaster] getName] && [same_footprint [$old getName] $inst]} {
    $inst swapMaster $old
    set reverted $name
    puts "Fault object: $name"
    puts "Swapped $name back to [$old getName]"
    break
  }
}
if {$reverted eq ""} {
  error "no listed repair with a footprint-equal old master"
}
