#==============================================================================
# own_sram_hold_ff.tcl
# Fault: SRAM clocks delayed behind buffer chains
#==============================================================================

# Each SRAM clock pin moves behind eight small buffers, so that it is
# clocked well after the registers that drive its inputs
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stages 8

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set previous  [$clock_pin getNet]
  set bbox      [$inst getBBox]
  for {set index 0} {$index < $stages} {incr index} {
    set name   "[$inst getName]_fault_clock_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$bbox xMin] [$bbox yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $previous
  }
  $clock_pin disconnect
  $clock_pin connect $previous
}
