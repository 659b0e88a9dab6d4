# Damaged placement for the floorplan check: a MAC pin moved to the east edge
# Expected: FAIL: pin mac_tvalid is not on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm mac_tvalid]
set old [lindex [$port getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set low [$box yMin]
set high [$box yMax]
odb::dbBPin_destroy $old

set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
$pin setPlacementStatus PLACED
