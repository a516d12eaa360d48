# bad input for flat_timing.tcl: the placed tile with its signal wires'
# resistance raised a hundredfold in the SPEF, so that transitions run far
# over their limit
set ::env(LEVEL) ns_tile
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
source flow/setup.tcl
read_corner SS
read_db $::env(DATABASE)
set_parasitics
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 4.0 -capacitance 0.18
}
set_wire_rc -signal -resistance 4.0 -capacitance 0.18
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
