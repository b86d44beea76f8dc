# Deliberate test fault: u_lane3 moves 0.54 um east, which widens the channel
# from u_lane2 past 12 um (11.772 um becomes 12.312 um). The targets check
# must report that channel.
read_db $::env(FAULT_SOURCE_ODB)
set block [ord::get_db_block]
set lane [$block findInst u_lane3]
set shift [expr {int(0.54 * [$block getDbUnitsPerMicron])}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $shift}] $y
$lane setPlacementStatus FIRM
write_db $::env(FAULT_ODB)
