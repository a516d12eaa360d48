source flow/setup.tcl
read_physical
read_corner SS
read_verilog $build/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# measured areas, with each flop counted as the scan flop it will become
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ns_tile"} {
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]
      && ![regexp {(^|/)stage_[12](\$|\[|$)} [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tiles [instances ns_tile]
set buffers [instances fakeram_256x128]
set trunk_store [lindex [instances fakeram7_128x64] 0]
if {[llength $tiles] != 8 || [llength $buffers] != 2 || $trunk_store eq ""} {
  error "expected 8 tiles, 2 injection buffers and a trunk store"
}
set summary [exec cat build/ns_tile/reports/place_summary.txt]
regexp {cell area\s+([0-9.]+)} $summary -> tile_cell_area
regexp {macro area\s+([0-9.]+)} $summary -> tile_macro_area
lassign [master_size ns_tile] tile_width tile_height
lassign [master_size fakeram_256x128] buffer_width buffer_height
lassign [master_size fakeram7_128x64] trunk_width trunk_height

# track densities in wires per micron
set horizontal_tracks [expr {$track_share * (1 / 0.048 + 1 / 0.064)}]
set vertical_tracks [expr {$track_share * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]

# The band carries the side buses of one side's four tiles past the spine.
set west_nets {}
set tile_pins 0
foreach tile [lrange $tiles 0 3] {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} {
      continue
    }
    if {[$net getName] ni $west_nets} {
      lappend west_nets [$net getName]
    }
  }
}
foreach mterm [[$db findMaster ns_tile] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr tile_pins
  }
}
set band_height [snap [expr {[llength $west_nets] / $horizontal_tracks}] 0.54]

# A north tile's wires come down on M7 and turn to its pins in the channel,
# so the channel holds one horizontal track for each of its signal pins.
set channel_height [snap [expr {$tile_pins / $horizontal_tracks}] 0.54]
set channel_width $column_channel

# The buffers' pin edges face a routing strip that carries their pins' wires
# down to the band.
set buffer_pins 0
foreach mterm [[$db findMaster fakeram_256x128] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr buffer_pins
  }
}
set strip_width [snap [expr {2 * $buffer_pins / $vertical_tracks}] 0.108]
set spine_width [snap [expr {2 * $buffer_width + $strip_width + 2 * $macro_halo}] 0.108]

# The width follows from the tile row and the height from the aspect. When
# that leaves the band too low for its wires, the band sets the height and
# the spine takes the extra width.
set content [expr {$cell_area + $macro_area + 8 * ($tile_cell_area + $tile_macro_area)}]
set core_width [expr {4 * $tile_width + 2 * $channel_width + $spine_width}]
set core_height [expr {($core_width + 2 * $core_margin) / $aspect - 2 * $core_margin}]
if {$core_height - 2 * $tile_height - $channel_height < $band_height} {
  set core_height [expr {2 * $tile_height + $channel_height + $band_height}]
  set core_width [expr {($core_height + 2 * $core_margin) * $aspect - 2 * $core_margin}]
}
set core_width [snap $core_width 0.432]
set core_height [snap $core_height 0.54]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set spine_width [expr {$core_width - 4 * $tile_width - 2 * $channel_width}]
set band_height [expr {$core_height - 2 * $tile_height - $channel_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set left $core_margin
set bottom $core_margin
set right [expr {$core_margin + $core_width}]
set top [expr {$core_margin + $core_height}]
set spine_left [expr {$left + 2 * $tile_width + $channel_width}]
set spine_right [expr {$spine_left + $spine_width}]
set centre [expr {($spine_left + $spine_right) / 2}]
set south_row [expr {$bottom + $band_height}]
set north_row [expr {$south_row + $tile_height + $channel_height}]

# Tiles 0 to 3 stand west in R0 and 4 to 7 east in MY, outer column first,
# south row first, so every tile's pins face the spine.
foreach tile $tiles {
  regexp {(\d+)$} [$tile getName] -> index
  set column [expr {$index % 2}]
  set y [expr {$index % 4 < 2 ? $south_row : $north_row}]
  if {$index < 4} {
    set x [expr {$left + $column * ($tile_width + $channel_width)}]
    set orientation R0
  } else {
    set x [expr {$right - $tile_width - $column * ($tile_width + $channel_width)}]
    set orientation MY
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
  $tile setPlacementStatus FIRM
}

# Injection buffers at the head of the spine, below a strip for the north
# edge's logic, so that the interface solver can grow up the spine from the
# band instead of along it. Pin edges face the strip between the buffers.
set north_strip 14.04
set buffer_y [expr {$bottom + floor(($top - $north_strip - $buffer_height - $bottom) / 0.27) * 0.27 + 0.048}]
place_macro -macro_name [[lindex $buffers 0] getName] -orientation MY \
  -location [list [expr {$centre - $strip_width / 2 - $buffer_width}] $buffer_y]
place_macro -macro_name [[lindex $buffers 1] getName] -orientation R0 \
  -location [list [expr {$centre + $strip_width / 2}] $buffer_y]

# The trunk store stands in the solver's part of the spine, below the level
# of the channel, so that the north tiles' buses enter the spine unhindered.
set trunk_y [expr {$south_row + $tile_height - $macro_halo - $trunk_height}]
place_macro -macro_name [$trunk_store getName] -orientation MY \
  -location [list [expr {$centre - $strip_width / 2 - $trunk_width}] $trunk_y]
foreach inst [concat $buffers $trunk_store] {
  $inst setPlacementStatus FIRM
}

# Strips under 14 um beside a macro get no taps, so they are blocked: the
# channels, the gaps between the tiles and the spine, and the buffer strip.
proc block_area {x1 y1 x2 y2} {
  global dbu block
  if {$x2 - $x1 > 0.01 && $y2 - $y1 > 0.01} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}
block_area $left [expr {$south_row + $tile_height}] $spine_left $north_row
block_area $spine_right [expr {$south_row + $tile_height}] $right $north_row
block_area [expr {$left + $tile_width}] $south_row [expr {$left + $tile_width + $channel_width}] $top
block_area [expr {$right - $tile_width - $channel_width}] $south_row [expr {$right - $tile_width}] $top
set buffer_a [[lindex $buffers 0] getBBox]
set buffer_b [[lindex $buffers 1] getBBox]
set trunk_box [$trunk_store getBBox]
block_area [microns [$buffer_a xMax]] $buffer_y [microns [$buffer_b xMin]] [microns [$buffer_b yMax]]
block_area $spine_left $buffer_y [microns [$buffer_a xMin]] [microns [$buffer_a yMax]]
block_area [microns [$buffer_b xMax]] $buffer_y $spine_right [microns [$buffer_b yMax]]
block_area $spine_left [microns [$trunk_box yMin]] [microns [$trunk_box xMin]] [microns [$trunk_box yMax]]

# The band's horizontal tracks past each side of the spine are its only way
# to the spine's foot, so the band is kept free of cells for 12 um under the
# tiles beside the spine and 2 um into it. In R36 41% of the M2 to M6 wires
# across x = 176 um in the band belonged to nets whose cells all stood
# between x = 164 and 190 um, and the global route overflowed there. With
# the strips, the wires across that line at placement fell from 1,057 to
# 696 (R39).
set corner_strip 12.0
block_area [expr {$spine_left - $corner_strip}] $bottom [expr {$spine_left + 2.0}] $south_row
block_area [expr {$spine_right - 2.0}] $bottom [expr {$spine_right + $corner_strip}] $south_row

# pins
proc ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Pins take every second M5 track and skip the M5 strap pairs of the grid.
# A row is centred on the spine as if 10% longer, for the skipped tracks.
proc place_row {names edge} {
  global centre die_height left m5_strap pin_layer
  set pitch 0.096
  set x [expr {$centre - [llength $names] * $pitch * 0.55}]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set strap_pitch [dict get $m5_strap -pitch]
  set strap_start [expr {$left + [dict get $m5_strap -offset] - 0.1}]
  set strap_span [expr {2 * [dict get $m5_strap -width] + [dict get $m5_strap -spacing] + 0.2}]
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    while {fmod($x - $strap_start + 100 * $strap_pitch, $strap_pitch) < $strap_span} {
      set x [expr {$x + 0.048}]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set south {}
set handle [open constraints/south_pins.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend south $line
  }
}
close $handle
# The scan ports of each south-row tile stand on the side edge of its half,
# in the band beside the tile's pins. From the north edge, scan_in[9] took
# 583 ps of wire to u_tile_1 through the band's corner in R26, and scan_in[1]
# 127.5 ps of negative slack to u_tile_0 at R33's global route.
set west {}
set east {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set tile [$iterm getInst]
    if {[[$tile getMaster] getName] ne "ns_tile" || [[$tile getBBox] yMin] > round($south_row * $dbu)
        || ![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[[$tile getBBox] xMax] < round($centre * $dbu)} {
      lappend west $name
    } else {
      lappend east $name
    }
  }
}
set west [lsort -dictionary $west]
set east [lsort -dictionary $east]
set north {}
foreach name [ports {scan_in* apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite apb_prdata* apb_pready apb_pslverr
                     pclk presetn clk rst_n step_start step_done scan_en test_mode scan_out*}] {
  if {$name ni $west && $name ni $east} {
    lappend north $name
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $south && $name ni $north && $name ni $west && $name ni $east} {
    error "port $name has no place in the pin order"
  }
}
place_row $south south
place_row $north north

# side pins on M4, one every micron up the band
proc place_column {names edge} {
  global bottom die_width
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  set y [expr {$bottom + 2.0}]
  foreach name $names {
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + 1.0}]
  }
}
place_column $west west
place_column $east east

# taps
cut_blocked_rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# derivation record
set tap_area 0.0
foreach inst [instances TAPCELL*] {
  set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set filled [expr {$content + $tap_area}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "top standard cells    %10.1f um2" $cell_area]
puts $report [format "top taps              %10.1f um2" $tap_area]
puts $report [format "top SRAMs             %10.1f um2" $macro_area]
puts $report [format "tile cells and taps   %10.1f um2 x 8" $tile_cell_area]
puts $report [format "tile SRAM             %10.1f um2 x 8" $tile_macro_area]
puts $report [format "tile                  %10.3f x %.3f um" $tile_width $tile_height]
puts $report [format "band wires            %10d (height %.2f um)" [llength $west_nets] $band_height]
puts $report [format "tile signal pins      %10d (channel %.2f um)" $tile_pins $channel_height]
puts $report [format "buffer strip          %10.2f um for %d wires" $strip_width [expr {2 * $buffer_pins}]]
puts $report [format "spine                 %10.2f um" $spine_width]
puts $report [format "core                  %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                   %10.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization           %10.1f %%" [expr {100 * $filled / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
