# bad input for check_floorplan.tcl: one clock gate's test enable moved from scan_en to test_mode
read_db $::env(DATABASE)

set block [ord::get_db_block]
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    break
  }
}
set enable [$instance findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]
puts "moved the test enable of [$instance getName] to test_mode"

write_db $::env(OUT)
