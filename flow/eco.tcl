source flow/setup.tcl
source flow/extract.tcl
read_corners {SS FF}
read_db $build/8_route.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_parasitics
dont_use_cells
# A level's own ECO script may set eco_hooks(before_global_route) and
# eco_hooks(before_detailed_route) to change the routers' layers.
proc eco_hook {name} {
  if {[info exists ::eco_hooks($name)]} {
    uplevel #0 $::eco_hooks($name)
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_propagated_clock [all_clocks]
source flow/report_timing.tcl

# Extraction rewrites every wire in the database and drops the router's
# patches, after which the detailed router starts over on the whole tile.
# The routed database is therefore extracted in a session of its own.
set ::env(DATABASE) $build/8_route.odb
set ::env(SPEF) $build/8_route.spef
exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/8_route.spef
}
report_stage eco_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc guide_length {net} {
  global dbu
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + (max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / double($dbu)}]
  }
  return $length
}

# clock nets round a detour
# Incremental global routing after repair took some tree nets off their
# layers or round the register file with their double spacing. Those nets
# are routed again with the changed ones, without the rule, which finds the
# short path there.
set detoured {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  set length [guide_length $net]
  if {$length > 2 * $span && $length - $span > 20} {
    puts [format "detour %s: %.1f um of guides for %.1f um across its pins" [$net getName] $length $span]
    $net setNonDefaultRule NULL
    lappend detoured $net
  }
}

# Every net is listed with its pins and their cells' masters and places, so
# that the nets that repair and legalization change can be found.
proc net_connections {} {
  global block
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}
set before [net_connections]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on extracted parasitics
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp

# buffers at inputs that repair left bare
# The scan controls are held by case analysis in every mode, so they need none.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {scan_en test_mode}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_input -net_name eco_input_net
  }
}

# hold endpoints that repair left
# A buffer goes right in front of each such pin that has setup time to
# spare, for at most four rounds. The endpoints are listed before any slack
# is asked for, since that search frees the paths found.
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -sort_by_slack -path_delay min -group_path_count 200 -slack_max [expr {$hold_margin - 0.05}]] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set short {}
  foreach name [lsort -unique $ends] {
    if {[get_property [get_pins $name] slack_max] > 50} {
      lappend short $name
    }
  }
  if {[llength $short] == 0} {
    break
  }
  puts "hold: [llength $short] endpoints under $hold_margin ps"
  foreach name $short {
    insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold_net
  }
}
report_stage eco_repair

# legalization of new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_placement_padding -global -left 1 -right 1
settle_cells
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed or moved
set after [net_connections]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
puts "changed nets: [llength $changed]"

# Nets that the detailed route left in a violation are routed again too.
set drc_nets {}
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend drc_nets $net
    }
  }
  close $handle
}
puts "nets in the route's violations: [llength [lsort -unique $drc_nets]]"
set changed [concat $changed $drc_nets]

# Only these nets get new guides, and every other net keeps its wires.
# Global routing then sees none of the existing wires, which the detailed
# router works around.
foreach net [lsort -unique [concat $changed $detoured]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  grt::add_net_to_route $net
}
# With eco_reroute_all set, every other net loses its wires too and keeps
# its guides, and the detailed router routes the whole level again: at the
# top, routing around the kept wires stopped on a pin without an access
# point (DRT-1231, run R17).
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
eco_hook before_global_route
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_eco.rpt -verbose
foreach net $detoured {
  puts [format "rerouted %s: %.1f um of guides" [$net getName] [guide_length $net]]
}
eco_hook before_detailed_route
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/8_eco.odb

extract_all_corners $build/8_eco.spef
report_stage eco
