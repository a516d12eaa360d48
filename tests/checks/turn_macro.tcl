# bad input for check_floorplan.tcl: one SRAM turned R180, which no floorplan allows
read_db $::env(DATABASE)

foreach instance [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$instance getMaster] getName]]} {
    $instance setPlacementStatus PLACED
    $instance setOrient R180
    puts "turned [$instance getName] to R180"
    break
  }
}

write_db $::env(OUT)
