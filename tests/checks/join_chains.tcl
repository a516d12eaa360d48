# bad input for check_floorplan.tcl: scan chain 3 runs on into chain 4, which leaves the tile one chain short
read_db $::env(DATABASE)

set block [ord::get_db_block]
set end [[$block findBTerm {scan_out[3]}] getNet]
set start [[$block findBTerm {scan_in[4]}] getNet]
[$block findBTerm {scan_out[3]}] disconnect
foreach iterm [$start getITerms] {
  $iterm disconnect
  $iterm connect $end
}
puts "joined scan chain 3 to chain 4"

write_db $::env(OUT)
