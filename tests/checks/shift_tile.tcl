# bad input for check_floorplan.tcl: u_tile_2 moved 3 um north, which widens its channel to u_tile_0 past 12 um
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tile [$block findInst u_tile_2]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + 3 * [$block getDbUnitsPerMicron]}]
puts "moved u_tile_2 3 um north"

write_db $::env(OUT)
