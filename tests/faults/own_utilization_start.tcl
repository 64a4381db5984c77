#==============================================================================
# own_utilization_start.tcl
# Fault: floorplan netlist grown to 3 points past the 55% bound, from
# whatever utilization the floorplan starts at
#==============================================================================

lassign [utilization $floorplan_block 0] share
set master [$floorplan_db findMaster BUFx24_ASAP7_75t_L]
set core   [$floorplan_block getCoreArea]
set added  [expr {int(ceil((58.0 - $share) / 100.0 * [$core dx] * [$core dy]
                           / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $floorplan_block $master "extra_load_$index"
}
