# usage: LEVEL=ns_tile DATABASE=build/ns_tile/9_final.odb openroad -exit -no_init scripts/check_slvt.tcl
# the top also needs TILE_DATABASE, since its share counts every tile's cells

source [file join [file dirname [info script]] utilization.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [$block getName]}]
set tile_database [expr {[info exists ::env(TILE_DATABASE)] ? $::env(TILE_DATABASE) : ""}]
if {[catch {slvt_share $block $level $tile_database} counts]} {
  puts "FAIL slvt_share $counts"
  exit 1
}
lassign $counts share slvt cells tiles
set verdict [expr {$cells > 0 && $share <= [slvt_limit] ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.1f%% (%d of %d cells%s; at most %.0f%%)" $verdict $share $slvt $cells \
  [expr {$tiles ? ", $tiles tiles counted flat" : ""}] [slvt_limit]]
if {$verdict ne "PASS"} {
  exit 1
}
