# Routed nets mended on the route-fixed database, as a stage of its own
# (8_nets): slow clock leaves, and the buffer chains between a tile's
# output and its port. Only the moved and new cells legalize, and the
# touched nets are routed again on new guides with every other wire kept.
#
# Clock leaves. Sign-off holds the slew at every register's clock pin to
# 60 ps at TT. The first layout of R43 read 82.0 ps there on 7 pins of
# three leaf nets:
# - a leaf of the register file whose dummy load (an INVx2 that the tree
#   builder adds for balance) had been legalized 85 um away, in the band,
#   so that the leaf's wire reached across the spine to it;
# - a leaf of the feeder's port gate that the global-route stage had split,
#   whose new buffer stood halfway between four sinks at y 25 to 33 um and
#   two at y 104 um, 50 um from each;
# - a leaf of the register file with sinks 16 um from its BUFx16f, 60.7 ps.
# Each leaf net with a sink over clock_fix_slew (ps) at TT is taken in
# turn: its dummy loads more than clock_fix_reach (um) from its driver move
# beside the driver, and each register further than clock_fix_far (um) from
# the driver moves to the nearest leaf of the same clock gate (or of the
# root, for ungated registers) whose driver stands within half that
# distance. A leaf where neither applies gets a second driver of the same
# cell on its input net, at the centre of its sinks over the target and of
# the sinks within clock_fix_reach of them (branch_leaf, as the global-route
# stage's split).
#
# Tile outputs at ports. Each port that a tile's output drives has its own
# buffer (buffer_bare_outputs), placed at the port. The north tiles' scan
# outputs leave the tiles' south edges for ports at the die's north edge,
# about 260 um away, and repair strings wire buffers between the tile and
# the port buffer where it finds room: in R43's first layout the chains of
# scan_out[10] to [14] and [30] to [34] ran down to the band at y 24 um and
# back, 7 to 9 buffers each. Their inputs were the worst of the slew pins
# (864.8 ps at SS, at most 320), and flat timing missed scan_out[13] in
# func by 94.2 ps. A chain with a buffer more than port_fix_detour (um)
# outside the box of its tile pin and its port loses every buffer but the
# port's, which takes port_fix_buffer and moves beside the tile's pin, so
# that it drives the span to the port alone, as the tile's own buffer did
# in R42 (978.7 ps of arrival at scan_out[13], 527.3 ps of slack).
source flow/setup.tcl
source flow/clock_leaves.tcl
read_corners {TT}
read_db $build/8_fix.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls
read_spef $build/8_fix.spef
read_constraints
free_scan_controls
read_spef $build/8_fix.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![info exists clock_fix_slew]} {
  set clock_fix_slew 55.0
}
if {![info exists clock_fix_reach]} {
  set clock_fix_reach 10.0
}
if {![info exists clock_fix_far]} {
  set clock_fix_far 30.0
}
if {![info exists port_fix_detour]} {
  set port_fix_detour 20.0
}
if {![info exists port_fix_buffer]} {
  set port_fix_buffer BUFx12f_ASAP7_75t_R
}

proc finish {} {
  global build
  write_db $build/8_nets.odb
  set ::env(DATABASE) $build/8_nets.odb
  set ::env(SPEF) $build/8_nets.spef
  exec openroad -no_init -exit flow/extract_routed.tcl >@ stdout 2>@ stderr
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# the clock gate above a net, through buffers, or "" at the root
proc gate_above {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# a dummy load drives nothing
proc is_dummy_load {inst} {
  if {![is_clock_buffer $inst]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# leaf nets: nets that a clock buffer drives to register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clk|clknet|clkbuf|tile_clock|register_clock|port_gate|sram_clock)} [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves [list $net [gate_above $net] [centre [[$driver getInst] getBBox]]]
  }
}
puts "leaf nets: [llength $leaves]"

# leaf nets with a register clock pin over the target at TT
set worst 0.0
set over_nets {}
set over_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max]}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_fix_slew} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set over_nets [$net getName] $net
    dict lappend over_sinks [$net getName] [sta::sta_to_db_pin $pin]
    puts [format "%s: %.1f ps at TT" [get_full_name $pin] $slew]
  }
}
puts [format "worst register clock slew at TT before: %.1f ps; %d leaf nets over %.1f ps" $worst \
  [dict size $over_nets] $clock_fix_slew]

# tile outputs that reach a port through buffers alone, each net between
# them with one driver and one load: {port tile_iterm buffers}, the port's
# buffer first
proc tile_port_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffers {}
    set current $net
    while {1} {
      set driver [driver_of $current]
      if {$driver eq "" || [llength [$current getITerms]] != ([llength $buffers] == 0 ? 1 : 2)} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[llength $buffers] > 0} {
          lappend chains [list $bterm $driver $buffers]
        }
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend buffers $inst
      set current [[$inst findITerm A] getNet]
    }
  }
  return $chains
}

set detoured {}
foreach chain [tile_port_chains] {
  lassign $chain bterm tile_pin buffers
  set pin_box [$tile_pin getBBox]
  set port_box [$bterm getBBox]
  set margin [expr {int($port_fix_detour * $dbu)}]
  set x0 [expr {min([$pin_box xMin], [$port_box xMin]) - $margin}]
  set y0 [expr {min([$pin_box yMin], [$port_box yMin]) - $margin}]
  set x1 [expr {max([$pin_box xMax], [$port_box xMax]) + $margin}]
  set y1 [expr {max([$pin_box yMax], [$port_box yMax]) + $margin}]
  set outside 0
  foreach inst $buffers {
    lassign [centre [$inst getBBox]] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      incr outside
    }
  }
  if {$outside > 0 && [llength $buffers] > 1} {
    lappend detoured $chain
    puts [format "%s: %d buffers from %s/%s, %d of them off the way" [$bterm getName] [llength $buffers] \
      [[$tile_pin getInst] getName] [[$tile_pin getMTerm] getName] $outside]
  }
}
puts "tile port chains off the way: [llength $detoured]"

if {[dict size $over_nets] == 0 && [llength $detoured] == 0} {
  puts "net_fix: nothing to mend, the routes stand"
  finish
  exit
}

# the edits below reach the global router through its database callbacks
global_route -start_incremental

set moved {}
set reroute {}
set reach [expr {$clock_fix_reach}]
dict for {name net} $over_nets {
  set driver [driver_of $net]
  set driver_inst [$driver getInst]
  set here [centre [$driver_inst getBBox]]
  set gate [gate_above $net]
  set changed 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    set at [centre [$inst getBBox]]
    set away [distance $at $here]
    if {[is_dummy_load $inst] && $away > $clock_fix_reach} {
      lassign [$driver_inst getLocation] x y
      $inst setLocation $x $y
      dict set moved [$inst getName] $inst
      puts [format "dummy load %s: %.1f um from %s, moved beside it" [$inst getName] $away [$driver_inst getName]]
      dict set reroute $name $net
      set changed 1
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || $away <= $clock_fix_far} {
      continue
    }
    # the nearest leaf of the same gate
    set best ""
    foreach leaf $leaves {
      lassign $leaf other other_gate other_at
      if {$other eq $net || $other_gate ne $gate} {
        continue
      }
      set d [distance $at $other_at]
      if {$best eq "" || $d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq "" || $best_distance > $away / 2.0} {
      puts [format "%s/CLK: %.1f um from its driver, no leaf of the same gate within half of it" \
        [$inst getName] $away]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set reroute $name $net
    dict set reroute [$best getName] $best
    puts [format "%s/CLK: %.1f um from %s, moved to %s, %.1f um from its driver" [$inst getName] $away \
      [$driver_inst getName] [$best getName] $best_distance]
    set changed 1
  }
  if {$changed} {
    continue
  }
  # a second driver for the slow sinks and their neighbours
  set slow [dict get $over_sinks $name]
  set pins {}
  foreach iterm [clock_sinks $net] {
    set at [centre [[$iterm getInst] getBBox]]
    foreach other $slow {
      if {[distance $at [centre [[$other getInst] getBBox]]] <= $clock_fix_reach} {
        lappend pins $iterm
        break
      }
    }
  }
  if {[llength $pins] == [llength [clock_sinks $net]]} {
    puts "$name: every sink is slow or beside a slow one, left as it is"
    continue
  }
  set branch [branch_leaf $net $pins [$driver_inst getName]_branch]
  if {$branch eq ""} {
    puts "$name: no buffer drives it, left as it is"
    continue
  }
  set new [[net_driver $branch] getInst]
  dict set moved [$new getName] $new
  dict set reroute $name $net
  dict set reroute [$branch getName] $branch
  puts [format "%s: %d of its %d sinks moved to %s (%s)" $name [llength $pins] \
    [expr {[llength $pins] + [llength [clock_sinks $net]]}] [$new getName] [[$new getMaster] getName]]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# from (x0, y0) along x to x1, then along y to y1, in steps
proc first_row_on_way {x0 y0 x1 y1 step} {
  set dx [expr {$x1 > $x0 ? $step : -$step}]
  for {set x $x0} {abs($x - $x1) >= $step} {set x [expr {$x + $dx}]} {
    if {[row_at $x $y0]} {
      return [list [expr {int($x)}] [expr {int($y0)}]]
    }
  }
  set dy [expr {$y1 > $y0 ? $step : -$step}]
  for {set y $y0} {abs($y - $y1) >= $step} {set y [expr {$y + $dy}]} {
    if {[row_at $x1 $y]} {
      return [list [expr {int($x1)}] [expr {int($y)}]]
    }
  }
  return ""
}

# each detoured chain: the port's buffer alone, at the first row on the
# way from the tile's pin to the port
set tile_master [[ord::get_db] findMaster $port_fix_buffer]
if {$tile_master eq "NULL"} {
  error "net_fix: no cell $port_fix_buffer"
}
foreach chain $detoured {
  lassign $chain bterm tile_pin buffers
  set port_buffer [lindex $buffers 0]
  set tile_net [$tile_pin getNet]
  foreach inst [lrange $buffers 1 end] {
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  # the port buffer's input net went with the first of them
  set input [$port_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    error "net_fix: [$port_buffer getName]/A still on [[$input getNet] getName]"
  }
  $input connect $tile_net
  $port_buffer swapMaster $tile_master
  # The first row on the way from the pin to the port, along the tile's
  # edge and then toward the port: the channel between the tile rows has
  # no rows, and a buffer started at the pin was legalized 121 um down in
  # the band, off the way again.
  set tile_box [[$tile_pin getInst] getBBox]
  lassign [centre [$tile_pin getBBox]] px py
  lassign [centre [$bterm getBBox]] qx qy
  set step [expr {$dbu / 2}]
  if {abs($py - [$tile_box yMin]) <= abs($py - [$tile_box yMax])} {
    set py [expr {[$tile_box yMin] - 4 * $step}]
  } else {
    set py [expr {[$tile_box yMax] + 4 * $step}]
  }
  set spot [first_row_on_way $px $py $qx $qy $step]
  if {$spot eq ""} {
    error "net_fix: no row between [[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName] and [$bterm getName]"
  }
  $port_buffer setLocation {*}$spot
  $port_buffer setPlacementStatus PLACED
  dict set moved [$port_buffer getName] $port_buffer
  dict set reroute [$tile_net getName] $tile_net
  dict set reroute [[$bterm getNet] getName] [$bterm getNet]
  puts [format "%s: %d wire buffers taken out, %s (%s) beside %s/%s" [$bterm getName] \
    [expr {[llength $buffers] - 1}] [$port_buffer getName] $port_fix_buffer \
    [[$tile_pin getInst] getName] [[$tile_pin getMTerm] getName]]
}

if {[dict size $moved] > 0} {
  # only the moved cells may move as they are legalized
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
  global_connect
  dict for {name inst} $moved {
    lassign [$inst getLocation] x y
    puts [format "legalized %s at %.3f %.3f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}

dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "routed again: $name"
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_net_fix.rpt

# the route takes 12 threads whatever THREADS says, as in the route stage
set_thread_count 12
detailed_route -output_drc $build/reports/net_fix_drc.rpt -droute_end_iter 32 -verbose 1
set handle [open $build/reports/net_fix_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "net_fix: the route left $markers markers ($build/reports/net_fix_drc.rpt)"
}
check_antennas -report_file $build/reports/net_fix_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
finish
