# bad input for check_floorplan.tcl: one signal net of the tile given a wire on M7, which the tile leaves to the top
read_db $::env(DATABASE)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    break
  }
}

set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "gave [$net getName] a wire on M7"

write_db $::env(OUT)
