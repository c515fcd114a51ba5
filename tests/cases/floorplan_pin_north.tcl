# ----------------------------------------------------------------------------
# floorplan_pin_north.tcl : one data pin moved to the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm in_data[0]] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
set width [$box getDX]
set depth [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm in_data[0]]]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus FIRM
