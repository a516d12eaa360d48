# bad input for check_floorplan.tcl: the tile's out_valid and start pins trade places, which puts control among the output bus
read_db $::env(DATABASE)

set block [ord::get_db_block]
set pins {}
foreach name {out_valid start} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend pins [list [$block findBTerm $name] $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach one $pins other [lreverse $pins] {
  lassign $one port pin
  lassign $other - - layer x0 y0 x1 y1
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
puts "swapped the pins out_valid and start"

write_db $::env(OUT)
