# usage: DATABASE=build/ns_tile/6_final.odb openroad -exit -no_init scripts/check_slvt.tcl

read_db $::env(DATABASE)
set cells 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set verdict [expr {$cells > 0 && $share <= 35.0 ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.1f%% (%d of %d cells; at most 35%%)" $verdict $share $slvt $cells]
if {$verdict ne "PASS"} {
  exit 1
}
