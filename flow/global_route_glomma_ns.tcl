source flow/setup.tcl
source flow/settle_near.tcl
source flow/clock_leaves.tcl
read_corners {SS FF}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_parasitics
set_wire_rc -clock -layer M5
dont_use_cells

# The router takes M7 over the tiles as blocked while M7 is its top layer,
# because the tiles block M6 under it (run R15). It is therefore given M8
# with no capacity, which leaves M7 open there and puts no wire on M8. M7
# carries only the buses that cross the tiles, so it keeps more tracks.
set_routing_layers -signal M2-M8 -clock [lindex $clock_layers 0]-M8
set_global_routing_layer_adjustment M2-M6 $layer_adjustment
set_global_routing_layer_adjustment M7 0.1
set_global_routing_layer_adjustment M8 1.0

# When the rounds against overflow end with overflow left, the router drops
# one clock net's non-default rule and starts its rounds again, which did not
# end in 50 minutes (runs R14 and R16). The rules are dropped here instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
# Fifty rounds against overflow, and fifty more with the clock nets' rules
# dropped, took over 45 minutes without ending (run R14): the remaining
# overflow is left to detailed routing, after the incremental routes too
# (GRT-0232 on 4 overflowed edges at the band's junction in run R23).
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets' reference register was chosen when the SDC was read, on a
# tree without wires, so the SDC is read again on the routes' parasitics. The
# output loads that it sets count only once the wires are estimated again.
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/report_timing.tcl
report_stage grt_before_repair

# repair on global-route parasitics
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
settle_near
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

# Split after the resizer's first repair: ahead of it, the repair that
# followed stopped with EST-0104 (inconsistent parasitics state).
if {[info exists grt_clock_slew]} {
  global_route -start_incremental
  split_slow_leaves $grt_clock_slew
  settle_near
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_clock_leaves.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp \
  -repair_tns $repair_tns
global_route -start_incremental
settle_near
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

write_guides $build/route.guide
write_db $build/7_grt.odb

estimate_parasitics -global_routing
report_stage grt
