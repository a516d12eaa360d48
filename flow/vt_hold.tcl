# Hold endpoints that the route left under vt_hold_target at FF, closed by
# Vt alone on the Vt stage's database. The cells of their paths take the
# next slower Vt (SLVT to LVT, LVT to RVT), as long as each keeps
# vt_hold_setup_guard of setup slack at SS. The three flavours of a cell
# share one layout, so every wire stays as routed. R36's routed top missed
# hold by 0.07 ps on one side-bus path, where a repair would have meant
# another route.
source flow/setup.tcl

read_corners {SS TT FF}
read_db $build/8_vt.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/$::env(HOLD_SPEF).spef
}
# the port budgets' reference register is chosen on the extracted tree
read_constraints
free_scan_controls
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/$::env(HOLD_SPEF).spef
}
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
report_stage hold_before
set setup_before [sta::worst_slack -max]

if {![info exists vt_hold_target]} {
  set vt_hold_target 1
}
if {![info exists vt_hold_setup_guard]} {
  set vt_hold_setup_guard 30
}

proc slower_cell {master} {
  foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells] == 0} {
        return ""
      }
      return [lindex $cells 0]
    }
  }
  return ""
}

set slowed {}
for {set round 1} {$round <= 3} {incr round} {
  # pins first: a slack query updates the timing and frees the paths'
  # points (an assertion in Path::prevArc otherwise)
  sta::worst_slack -min
  sta::worst_slack -max
  set outputs {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $vt_hold_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  set cells {}
  foreach name [dict keys $outputs] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    # Clock gates and latches keep their Vt. A flop may take the slower
    # one: R42's two misses were scan hops whose only other cell was a
    # delay cell already in RVT, launched 83 ps before the capturing flop's
    # clock.
    if {[regexp {^(ICG|DHL|DLL)} $ref] || [dict exists $slowed [get_full_name $cell]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[slower_cell $ref] ne "" && $slack ne "INF" && $slack > $vt_hold_setup_guard} {
      dict set cells [get_full_name $cell] $ref
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name ref} $cells {
    replace_cell [get_cells $name] [slower_cell $ref]
    dict set slowed $name $ref
  }
  puts [format "round %d: %d cells to a slower Vt, worst hold at FF now %.1f ps, setup at SS %.1f ps" \
          $round [dict size $cells] [sta::worst_slack -min] [sta::worst_slack -max]]
}
puts "cells swapped to a slower Vt: [dict size $slowed]"
dict for {name ref} $slowed {
  puts "  $name $ref"
}

report_stage hold
set setup [sta::worst_slack -max]
if {$setup < 0 && $setup < $setup_before - 0.05} {
  error [format "setup %.1f ps after the swap (%.1f ps before)" $setup $setup_before]
}
write_db $build/8_hold.odb
