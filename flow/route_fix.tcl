# Markers that the detailed route left, mended on the routed database as a
# stage of its own. Each marker's signal nets lose their wires and are
# routed again on new guides, with every other wire kept. Where a cell of
# such a net stands within route_fix_reach (um) of the marker, the cell
# moves route_fix_shift sites away from it first, so that its pins get new
# access points, and its other nets are routed again as well. R42's route
# ended with one marker that 16 passes had not cleared: an M3 spacing
# between a flop's data net and the VDD via stack under an M5 strap at the
# spine's foot.
source flow/setup.tcl
read_corners {SS}
read_db $build/8_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![info exists route_fix_reach]} {
  set route_fix_reach 1.0
}
if {![info exists route_fix_shift]} {
  set route_fix_shift 4
}

set report $build/reports/route_drc.rpt
if {![file exists $report]} {
  error "route_fix: no marker report $report"
}
set handle [open $report]
set text [read $handle]
close $handle

# markers: each with its bounding box and its signal nets
set markers {}
foreach {all body} [regexp -all -inline {violation type:([^\n]*\n(?:[ \t][^\n]*\n?)*)} $text] {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $body -> x0 y0 x1 y1]} {
    error "route_fix: a marker without a box in $report"
  }
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $body] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_fix: net $name of the marker report is not in the database"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  lappend markers [list $x0 $y0 $x1 $y1 $nets]
}
puts "markers in the route's report: [llength $markers]"

# the database and its extraction, in a session of its own as in the Vt
# stage, which reads both
proc finish {} {
  global build
  write_db $build/8_fix.odb
  set ::env(DATABASE) $build/8_fix.odb
  set ::env(SPEF) $build/8_fix.spef
  exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
}

if {[llength $markers] == 0} {
  puts "route_fix: no marker, the routes stand"
  finish
  exit
}

# cells to move: a cell of a marker's net whose box comes within reach
set reach [expr {int($route_fix_reach * $dbu)}]
set moved {}
set reroute {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 nets
  set mx0 [expr {int($x0 * $dbu) - $reach}]
  set my0 [expr {int($y0 * $dbu) - $reach}]
  set mx1 [expr {int($x1 * $dbu) + $reach}]
  set my1 [expr {int($y1 * $dbu) + $reach}]
  foreach net $nets {
    dict set reroute [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] >= $mx0 && [$box xMin] <= $mx1 && [$box yMax] >= $my0 && [$box yMin] <= $my1} {
        # away from the marker's centre
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set direction [expr {$centre < ($mx0 + $mx1) / 2 ? -1 : 1}]
        dict set moved [$inst getName] [list $inst $direction]
      }
    }
  }
}

# the edits below reach the global router through its database callbacks
global_route -start_incremental

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
dict for {name entry} $moved {
  lassign $entry inst direction
  lassign [$inst getLocation] x y
  set x [expr {$x + $direction * $route_fix_shift * $site_width}]
  $inst setLocation $x $y
  puts [format "moved %s (%s) to x %.3f um" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
if {[dict size $moved] > 0} {
  # only the moved cells may move again as they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name entry} $moved {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    puts [format "legalized %s at %.3f %.3f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "routed again: $name"
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_fix.rpt

# the route takes 12 threads whatever THREADS says, as in the route stage
set_thread_count 12
detailed_route -output_drc $build/reports/route_fix_drc.rpt -droute_end_iter 32 -verbose 1
check_antennas -report_file $build/reports/route_fix_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
finish
