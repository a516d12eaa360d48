# summary of a stage after the tree, at both corners
proc report_stage {stage} {
  global build
  set reports $build/reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set handle [open $reports/${stage}_summary.txt w]
  foreach corner [sta::scenes] {
    puts $handle [format "setup WNS (%s)       %8.1f ps" $corner [sta::worst_slack -scene $corner -max]]
    puts $handle [format "setup TNS (%s)       %8.1f ps" $corner [sta::total_negative_slack -scene $corner -max]]
    puts $handle [format "hold WNS (%s)        %8.1f ps" $corner [sta::worst_slack -scene $corner -min]]
    puts $handle [format "hold TNS (%s)        %8.1f ps" $corner [sta::total_negative_slack -scene $corner -min]]
  }
  puts $handle [format "standard cells        %8d" $cells]
  puts $handle [format "cell area             %8.1f um2" $cell_area]
  close $handle
  puts [exec cat $reports/${stage}_summary.txt]

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.txt
  report_clock_skew > $reports/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
