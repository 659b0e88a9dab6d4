# Damaged placement for the top's floorplan check: a pin of the port 5 MAC
# stream moved up to the level of partition 2

set block [ord::get_db_block]
set port [$block findBTerm {mac5_tvalid}]
set old [lindex [$port getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set height [$box dy]
set level [[$block findInst u_port2] getBBox]
set low [expr {([$level yMin] + [$level yMax]) / 2}]
set left [$box xMin]
set right [$box xMax]
odb::dbBPin_destroy $old

set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $left $low $right [expr {$low + $height}]
$pin setPlacementStatus PLACED
