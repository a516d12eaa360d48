source flow/setup.tcl
read_physical
read_corner SS
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# measured areas, with each flop counted as the scan flop it will become
set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]
      && ![regexp {(^|/)stage_[12](\$|\[|$)} [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $macros] != 1} {
  error "expected one coefficient store, found [llength $macros] macros"
}
set ram [lindex $macros 0]
set ram_master [$ram getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# Every row gets an end cap at each end and a tap for every 50 um of length,
# so the tap area follows from the outline.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set site_width 0.054
set row_height 0.27
set placed_area [expr {$cell_area * $repair_growth}]
set core_area [expr {($placed_area + $ram_width * $ram_height) / $utilization}]
# The boundary registers need a strip of at least 14 um under the store.
set least_height [expr {$ram_height + 14.5}]
proc outline {} {
  global core_area aspect least_height site_width row_height core_width core_height
  set height [expr {max(sqrt($core_area * $aspect), $least_height)}]
  set core_width [snap [expr {$core_area / $height}] [expr {8 * $site_width}]]
  set core_height [snap [expr {max($core_area / $core_width, $least_height)}] [expr {2 * $row_height}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  outline
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2 + floor($core_width / 50.0))}]
  set core_area [expr {($placed_area + $taps * $tap_area + $ram_width * $ram_height) / $utilization}]
}
outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# coefficient store in the north-west corner, mirrored so its pins face east
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
# place_macro puts the pins on track, which moves the store by up to one M4
# pitch, so it is aimed one pitch low to stay inside the core.
place_macro -macro_name [$ram getName] -orientation MY \
  -location [list $core_left [expr {$core_top - $ram_height - 0.048}]]
$ram setPlacementStatus FIRM

# A strip under 14 um beside the store gets no taps, so it is blocked.
set ram_box [$ram getBBox]
set south_gap [expr {[microns [$ram_box yMin]] - $core_bottom}]
set east_gap [expr {$core_right - [microns [$ram_box xMax]]}]
if {$south_gap > 0 && $south_gap < 14} {
  odb::dbBlockage_create $block [$core xMin] [$core yMin] [$ram_box xMax] [$ram_box yMin]
}
if {$east_gap > 0 && $east_gap < 14} {
  odb::dbBlockage_create $block [$ram_box xMax] [$ram_box yMin] [$core xMax] [$core yMax]
}

# signal pins on the south edge, buses nearest the east end
set ordered {}
foreach pattern {out_valid out_kind* out_node* out_data* in_valid in_kind* in_addr* in_data*
                 out_hold start done clk rst_n scale* tile_id* scan_en test_mode scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $ordered} {
    error "port [get_full_name $port] has no place in the pin order"
  }
}

# Pins take every second M5 track and skip the M5 strap pairs, whose
# positions follow the grid's offset from the core edge.
set strap_pitch [dict get $m5_strap -pitch]
set strap_start [expr {$core_left + [dict get $m5_strap -offset] - 0.1}]
set strap_span [expr {2 * [dict get $m5_strap -width] + [dict get $m5_strap -spacing] + 0.2}]
set x [expr {floor(($core_right - 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
foreach port $ordered {
  while {fmod($x - $strap_start + 100 * $strap_pitch, $strap_pitch) < $strap_span} {
    set x [expr {$x - 0.048}]
  }
  if {$x < $core_left + 2.0} {
    error "the south edge has no room for pin $port"
  }
  place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x - 0.096}]
}

# taps
cut_blocked_rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# derivation record
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    incr tap_count
  }
}
set filled [expr {$cell_area + $tap_count * $tap_area + $ram_width * $ram_height}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "standard cells      %10.1f um2 (%.1f expected after repair)" $cell_area $placed_area]
puts $report [format "taps                %10.1f um2 (%d)" [expr {$tap_count * $tap_area}] $tap_count]
puts $report [format "coefficient store   %10.1f um2" [expr {$ram_width * $ram_height}]]
puts $report [format "core                %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                 %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization         %10.1f %% (%.1f %% expected after repair)" [expr {100 * $filled / ($core_width * $core_height)}] \
  [expr {100 * ($filled + $placed_area - $cell_area) / ($core_width * $core_height)}]]
puts $report [format "strip south of store %9.2f um" $south_gap]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
