# bad input for flat_timing.tcl: the tile netlist with one scan flop's clock pin left open
read_db $::env(DATABASE)

foreach instance [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    [$instance findITerm CLK] disconnect
    puts "opened the clock pin of [$instance getName]"
    break
  }
}

write_verilog $::env(OUT)
