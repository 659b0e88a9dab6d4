# Damaged placement for the top's floorplan check: the west bank of pair 2
# upright in its own place, so that its pins face away from the pair's channel

set block [ord::get_db_block]
set bank [$block findInst {u_bank4.u_ram}]
set box [$bank getBBox]
set left [$box xMin]
set bottom [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
set moved [$bank getBBox]
lassign [$bank getOrigin] x y
$bank setOrigin [expr {$x + $left - [$moved xMin]}] [expr {$y + $bottom - [$moved yMin]}]
$bank setPlacementStatus FIRM
