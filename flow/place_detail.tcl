source flow/setup.tcl
read_corner SS
read_db $build/5_1_place_global.odb
read_constraints
set_parasitics
dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
global_connect

# Repair puts buffers along long nets, some of them on macros or blocked
# strips, and the legalizer searches only about 27 um. Each such cell is
# dropped straight down until it is clear, which lands it in open rows.
set block [ord::get_db_block]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $obstacles {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
        set y [expr {[$box yMin] - $height}]
        set moved 1
      }
    }
  }
  $inst setLocation $x $y
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# Legalizing moves repair buffers off macros and blocked strips, which can
# leave long nets unbuffered, so repair once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_place.tcl

write_db $build/5_2_place.odb
