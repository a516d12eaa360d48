# bad input for flat_timing.tcl: the placed tile with every output of the accumulator's result and held registers cut, so no accumulate loop path is left
set ::env(LEVEL) ns_tile
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
source flow/setup.tcl
read_corner SS
read_db $::env(DATABASE)

set cut 0
foreach cell [get_cells $loop_from] {
  foreach pin [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      $pin disconnect
      incr cut
    }
  }
}
if {$cut == 0} {
  error "no output of [join $loop_from {, }] was connected"
}
puts "cut $cut outputs of [llength [get_cells $loop_from]] loop registers"

# The placed tile has no routes, so the SPEF holds the placement estimate.
set_parasitics
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
