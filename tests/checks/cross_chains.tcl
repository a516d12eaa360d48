# bad input for check_floorplan.tcl: the ends of the first two scan chains swapped, so scan_in[0] leads to scan_out[1]
read_db $::env(DATABASE)

set block [ord::get_db_block]
set first [$block findBTerm {scan_out[0]}]
set second [$block findBTerm {scan_out[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the nets of scan_out\[0\] and scan_out\[1\]"

write_db $::env(OUT)
