# bad input for check_slvt.tcl: every cell that has an SLVT twin is swapped to it
read_db $::env(DATABASE)

set db [ord::get_db]
set swapped 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[$instance getMaster] getName]
  if {![regexp {^(.*)_[RL]$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$instance swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(OUT)
