set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# Utilization is flat: a hardened tile counts with its own cells and store,
# taken from its placement report, and not with its outline.
set tile_content 0.0
if {[file exists build/ns_tile/reports/place_summary.txt]} {
  set summary [exec cat build/ns_tile/reports/place_summary.txt]
  regexp {cell area\s+([0-9.]+)} $summary -> tile_cells
  regexp {macro area\s+([0-9.]+)} $summary -> tile_macros
  set tile_content [expr {$tile_cells + $tile_macros}]
}

# cells, area and Vt share
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "ns_tile"} {
    set tile_area [expr {$tile_area + $tile_content}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set handle [open $reports/place_summary.txt w]
puts $handle [format "worst slack (SS)    %8.1f ps" [sta::worst_slack -max]]
puts $handle [format "total negative      %8.1f ps" [sta::total_negative_slack -max]]
puts $handle [format "standard cells      %8d" $cells]
puts $handle [format "cell area           %8.1f um2" $cell_area]
puts $handle [format "macro area          %8.1f um2" $macro_area]
if {$tile_area > 0} {
  puts $handle [format "tile content        %8.1f um2" $tile_area]
}
puts $handle [format "core area           %8.1f um2" $core_area]
puts $handle [format "utilization         %8.1f %%" [expr {100 * ($cell_area + $macro_area + $tile_area) / $core_area}]]
puts $handle [format "SLVT share          %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $handle
puts [exec cat $reports/place_summary.txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area

if {[info exists loop_from]} {
  set from [get_cells $loop_from]
  set to [get_cells $loop_to]
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {input_pins fanout} -digits 1 > $reports/place_loop.txt
  puts "worst accumulate loop path: [exec grep -m1 slack $reports/place_loop.txt]"
}

save_image -width 1200 $build/placed.png
