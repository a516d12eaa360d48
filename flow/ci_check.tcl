source flow/setup.tcl
read_corner SS
read_db $build/5_1_place_global.odb

set failures {}
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name"
    foreach problem [lrange $problems 0 19] {
      puts "      $problem"
    }
    if {[llength $problems] > 20} {
      puts "      ... [expr {[llength $problems] - 20}] more"
    }
    lappend failures $name
  }
}

# constraints
tee -variable messages [list read_sdc $::env(SDC)]
verdict "SDC reads without warnings" [regexp -all -inline -line {^\[WARNING.*$} $messages]
tee -variable messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
verdict "check_setup" [regexp -all -inline -line {^.*\S.*$} $messages]

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend macro_problems "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_problems "$name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend macro_problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "macro placement" $macro_problems

# supply pins
set supply_problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not yet legal after global placement, so only the grid itself
# is traced here, and each supply pin is checked by its net above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend supply_problems "$net: $message"
  }
}
verdict "supply connections" $supply_problems

if {[llength $failures] > 0} {
  puts "ci-flow: [llength $failures] checks failed"
  exit 1
}
puts "ci-flow: all checks passed"
