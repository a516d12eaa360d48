# bad input for check_floorplan.tcl: the SRAM moved 5 um off its core edge, with one cell in the strip left behind
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    set strip_x [$box xMin]
    set strip_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $instance setPlacementStatus PLACED
    $instance setLocation [expr {$strip_x + 5 * $dbu}] [$box yMin]
    puts "moved [$instance getName] 5 um east"
    break
  }
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "CORE" && [string match *DFF* [[$instance getMaster] getName]] == 0} {
    $instance setLocation $strip_x $strip_y
    puts "moved [$instance getName] into the strip"
    break
  }
}

write_db $::env(OUT)
