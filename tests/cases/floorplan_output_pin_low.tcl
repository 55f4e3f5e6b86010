# Moves the output strobe down the east edge to the south strip, below the middle channel.
set block [ord::get_db_block]
set bterm [$block findBTerm out_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 100000 $x1 [expr {100000 + $height}]
$pin setPlacementStatus PLACED
