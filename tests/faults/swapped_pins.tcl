#==============================================================================
# swapped_pins.tcl
# Fault: two sample pins out of bit order
#==============================================================================

set block [ord::get_db_block]
set first  [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {in_data[1]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect  [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]

odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm {in_data[0]}]]
odb::dbBox_create $pin $layer {*}$second_rect
$pin setPlacementStatus PLACED
set pin [odb::dbBPin_create [$block findBTerm {in_data[1]}]]
odb::dbBox_create $pin $layer {*}$first_rect
$pin setPlacementStatus PLACED
