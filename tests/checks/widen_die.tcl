# bad input for check_floorplan.tcl: the die widened by a tenth to the east, off the 1.6:1 outline
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width / 10}] [$die yMax]]
puts "widened the die to [expr {11 * $width / 10 / [$block getDbUnitsPerMicron]}] um"

write_db $::env(OUT)
