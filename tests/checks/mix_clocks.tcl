# bad input for check_floorplan.tcl: the first scan flop clocked from rst_n, so its chain shifts on two clocks
read_db $::env(DATABASE)

set block [ord::get_db_block]
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    break
  }
}
set clock [$instance findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm rst_n] getNet]
puts "clocked [$instance getName] from rst_n"

write_db $::env(OUT)
