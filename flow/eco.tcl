source flow/setup.tcl
source flow/extract.tcl
read_corners {SS FF}
read_db $build/8_route.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_parasitics
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
extract_all_corners $build/8_route.spef
source flow/report_timing.tcl
report_stage eco_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on extracted parasitics
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp

# Cells that repair left alone are locked, so that only new and resized
# cells move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
settle_cells
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
check_placement -verbose
global_connect

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $build/8_eco.odb

extract_all_corners $build/8_eco.spef
report_stage eco
