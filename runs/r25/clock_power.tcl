#==============================================================================
# clock_power.tcl
# Clock buffer power with the clock toggling
#==============================================================================

set platform /opt/orfs/flow/platforms/asap7

foreach vt {L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set clock_insts {}
array set masters {}
foreach inst [$block getInsts] {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
      set m [[$inst getMaster] getName]
      if {[string match BUF* $m]} { lappend clock_insts [get_cells [$inst getName]]; incr masters($m) }
    }
  }
}
puts "clock buffers: [llength $clock_insts]"
foreach m [lsort [array names masters]] { puts "  $m $masters($m)" }
report_power -instances $clock_insts -digits 3 > $::env(REPORT)
report_power -digits 3
