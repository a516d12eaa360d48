source flow/setup.tcl
source flow/settle_near.tcl
source flow/clock_leaves.tcl
source flow/top_repairs.tcl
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
# At the level's 0.25 the first route of R36's tree database ended with 468
# overflowed gcells, all where the band meets the spine beside u_tile_1,
# and the detailed route left 22 M6 shorts there. With the band's corner
# strips and delay cells for hold, the tree database of R39 routed without
# overflow at 0.15 in 80 s, and at 0.25 only after 7.5 minutes of rounds
# against overflow. M2 to M6 are under 30% used elsewhere.
set_global_routing_layer_adjustment M2-M6 0.15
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

# The clock tree's cells stay where the tree put them while repair's cells
# are legalized. In R23 the last legalization moved one tree buffer by 0.5
# um and its dummy load by 1.1 um; the incremental route then routed their
# net again round the solver's crowded register file, from 43.2 to 56.0 fF
# and 65.4 ps of wire, and the routed stage read hold -51.0 ps at FF and
# setup -22.7 ps at SS where repair had left +10.0 and +6.2 ps.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $cells]
}
set tree_cells [clock_tree_cells]
puts "clock tree cells held in place: [llength $tree_cells]"

proc legalize {} {
  global tree_cells
  foreach inst $tree_cells {
    $inst setPlacementStatus LOCKED
  }
  settle_near
  detailed_placement
  foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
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
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

# Split after the resizer's first repair: ahead of it, the repair that
# followed stopped with EST-0104 (inconsistent parasitics state).
if {[info exists grt_clock_slew]} {
  global_route -start_incremental
  split_slow_leaves $grt_clock_slew
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_clock_leaves.rpt
  estimate_parasitics -global_routing
}

# Every cell that repair leaves as it was stays in place while the last
# legalization makes room for the new ones. In R25 that legalization moved
# its neighbours, the incremental route took their nets round the crowded
# spine (one net of u_tile_2's done from 112 to 339 um of guides), and setup
# went from +10.2 ps after repair to -332.9 ps at SS; with them held, the
# same stage ended at +10.2 ps SS and +9.7 ps FF.
estimate_parasitics -global_routing
set before_repair {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before_repair [$inst getName] [list $inst [[$inst getMaster] getName]]
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns $repair_tns
# delay cells behind the ports' buffers, as in the tree stage
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend port_nets $net
  }
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
repair_hold $hold_margin
foreach net $port_nets {
  $net setDoNotTouch 0
}
set held {}
dict for {name entry} $before_repair {
  lassign $entry inst master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "cells held for the last legalization: [llength $held]"
global_route -start_incremental
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt

# Ports whose buffer timing repair took out get one again. A last slew
# repair here left more pins over their limit than it found (R33: 159 to
# 170), its new nets taken round the band's corner like the first's.
# The buffers go in on the routes' parasitics, ahead of the incremental
# route: inside it, insert_buffer stopped the stage (EST-0104).
estimate_parasitics -global_routing
buffer_bare_inputs
buffer_bare_outputs
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_ports.rpt
check_placement -verbose
global_connect

write_guides $build/route.guide
write_db $build/7_grt.odb

estimate_parasitics -global_routing
report_stage grt
