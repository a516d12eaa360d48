# bad input for check_floorplan.tcl: a synchronizer's first stage appended to the end of scan chain 0
read_db $::env(DATABASE)

set block [ord::get_db_block]
set port [$block findBTerm {scan_out[0]}]
set end [$port getNet]

# the last flop of the chain, behind any output buffers
set net $end
set last ""
for {set depth 0} {$depth < 64} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {$last eq "" || [[$last getMaster] isSequential]} {
    break
  }
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$last eq "" || ![[$last getMaster] isSequential]} {
  error "no flop drives scan_out\[0\]"
}

# The new stage takes the old end on D and SI, and its QN drives scan_out[0].
set stage [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] u_probe_sync/stage_1]
[$stage findITerm D] connect $end
[$stage findITerm SI] connect $end
[$stage findITerm CLK] connect [[$last findITerm CLK] getNet]
[$stage findITerm SE] connect [[$block findBTerm scan_en] getNet]
set output [odb::dbNet_create $block probe_sync_out]
[$stage findITerm QN] connect $output
$port disconnect
$port connect $output
$stage setLocation {*}[$last getLocation]
$stage setPlacementStatus PLACED
puts "appended [$stage getName] after [$last getName]"

write_db $::env(OUT)
