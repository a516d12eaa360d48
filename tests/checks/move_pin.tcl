# bad input for check_floorplan.tcl: the tile's start pin moved from the south edge to the north edge
read_db $::env(DATABASE)

set block [ord::get_db_block]
set port [$block findBTerm start]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top
$pin setPlacementStatus PLACED
puts "moved start to the north edge"

write_db $::env(OUT)
