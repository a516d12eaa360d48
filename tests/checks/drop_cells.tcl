# bad input for check_utilization.tcl: every other standard cell removed, which takes utilization far under target
read_db $::env(DATABASE)

set index 0
set dropped 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock] || [incr index] % 2} {
    continue
  }
  odb::dbInst_destroy $instance
  incr dropped
}
puts "dropped $dropped cells"

write_db $::env(OUT)
