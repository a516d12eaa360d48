# usage: LEVEL=glomma_ns DATABASE=build/glomma_ns/9_final.odb TILE_DATABASE=build/ns_tile/9_final.odb openroad -exit -no_init scripts/check_utilization.tcl

source [file join [file dirname [info script]] utilization.tcl]

set level $::env(LEVEL)
read_db $::env(DATABASE)
set tile_database [expr {[info exists ::env(TILE_DATABASE)] ? $::env(TILE_DATABASE) : ""}]
if {[catch {utilization [ord::get_db_block] $level $tile_database} figures]} {
  puts "FAIL utilization $figures"
  exit 1
}
lassign $figures percent cells macros core_area tiles
set target [utilization_target $level]
set verdict [expr {abs($percent - $target) <= 2.0 ? "PASS" : "FAIL"}]
puts [format "%s utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros, %score %.0f um2; target %.0f +-2)" \
  $verdict $percent $cells $macros [expr {$tiles ? "$tiles tiles counted flat, " : ""}] $core_area $target]
if {$verdict ne "PASS"} {
  exit 1
}
