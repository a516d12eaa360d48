source flow/setup.tcl
source flow/settle_near.tcl
source flow/top_repairs.tcl
read_corners {SS FF}
read_db $build/5_2_place.odb
read_constraints
free_scan_controls
set_parasitics
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts the tiles and the clock gates on one macro tree and
# balances both against the tiles' insertion delay, which clocked the gated
# registers 300 ps apart from the others (run R10). The tiles and the SRAMs
# come off the tree here and are hung on it again once it is built.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ns_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* $master]} {
    lappend srams [list $inst [[[$inst findITerm clk] getNet] getName]]
  } else {
    continue
  }
  [$inst findITerm clk] disconnect
}

set cluster_options {}
if {[info exists cts_cluster_size]} {
  lappend cluster_options -sink_clustering_size $cts_cluster_size
}
if {[info exists cts_cluster_diameter]} {
  lappend cluster_options -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cluster_options

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]

# clock pins of registers and clock gates, by domain
proc clock_pins {clock_name} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDFH|DFFH|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock_name} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a register is gated when a clock gate stands between it and the port
proc is_gated {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc is_clock_buffer {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# insert_buffer numbers the names that it is given, so new nets and
# buffers are found from the pins that they drive
proc net_of {pin} {
  return [[[sta::sta_to_db_pin $pin] getNet] getName]
}

proc driver_name {pin} {
  return [[[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  global dbu
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set registers {}
set gated {}
set free {}
foreach pin [clock_pins clk] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend registers $pin
  if {[is_gated $pin]} {
    lappend gated $pin
  } else {
    lappend free $pin
  }
}

# The tree is built as one tree, clock gates and registers alike, so the
# gated registers come a clock gate and its subtree later than the rest.
# Any delay buffers of the builder's are taken out first.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

# The builder leaves buffers over the SRAMs and the blockages beside them,
# and settle_cells drops each one straight down through the SRAMs into the
# band, up to 200 um from its loads. Here every clock buffer goes to the
# centre of its loads, leaves first, and then to the nearest free place.
proc clock_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $depth < 40} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    incr depth
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $depth
}

set clock_buffers_placed {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|wire)} [$inst getName]] && [is_clock_buffer $inst]} {
    lappend clock_buffers_placed [list [clock_depth $inst] $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $clock_buffers_placed] {
  set inst [lindex $entry 1]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {$count > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x_sum / $count - [$master getWidth] / 2)}] \
      [expr {int($y_sum / $count - [$master getHeight] / 2)}]
  }
}
settle_near
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
puts [format "gated %d registers at %.1f ps, free %d at %.1f ps (SS, %d delay buffers removed)" \
  [llength $gated] [mean_arrival $gated] [llength $free] [mean_arrival $free] [llength $delay_buffers]]

# Gates on long wires take more drive, ahead of the hoisting below, which
# then places their registers' arrivals. Sized after it in R33, the
# feeder's port registers came 78 ps before the mean arrival at SS.
size_clock_gates $gate_slew_limit
estimate_parasitics -placement

# A clock gate whose registers come more than 15 ps after the mean of the
# gated registers is hung one level higher up the tree, on the net that
# drives its present driver, until it is no longer late (four levels at
# most). In R16 the feeder's port gate clocked its 257 registers, which
# capture the injection inputs, 84 ps after that mean at SS and 150 ps after
# the inputs' reference at FF, so every injection input took a chain of
# hold buffers beside the spine (4,445 overflow at the global route).
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set gate_groups [dict create]
foreach pin $gated {
  set gate [gate_of $pin]
  if {$gate ne ""} {
    dict lappend gate_groups [$gate getName] $pin
  }
}
# Registers that capture the stream and step inputs are taken 25 ps ahead
# of that mean instead: those inputs' budgets count from the mean arrival,
# and at FF the gated branches come later against the free ones than at SS
# (their wires do not speed up), so a gate at the mean there still needed
# 50 ps of hold buffers on every injection input.
set port_captures [dict create]
foreach path [find_timing_paths -from [get_ports {inj_valid inj_kind inj_data* volt_ready step_start}] \
                -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[lindex [split [get_full_name $pin] /] end] eq "D"} {
    dict set port_captures [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "[dict size $port_captures] registers capture the stream and step inputs"

set hoisted 0
set gated_limit [expr {[mean_arrival $gated] + 15.0}]
set port_limit [expr {[mean_arrival $gated] - 25.0}]
dict for {gate_name pins} $gate_groups {
  set gate [$block findInst $gate_name]
  set captures 0
  foreach pin $pins {
    if {[dict exists $port_captures [get_full_name [get_cells -of_objects $pin]]]} {
      incr captures
    }
  }
  set hoist_limit [expr {2 * $captures > [llength $pins] ? $port_limit : $gated_limit}]
  set levels 0
  while {[mean_arrival $pins] > $hoist_limit && $levels < 4} {
    set clock_input [$gate findITerm CLK]
    set net [$clock_input getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      break
    }
    set before [mean_arrival $pins]
    $clock_input disconnect
    $clock_input connect $upper
    # a buffer left without loads goes
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set orphan [$driver getInst]
      [$orphan findITerm A] disconnect
      [$orphan findITerm Y] disconnect
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    incr levels
    incr hoisted
    puts [format "  %s hung one level up: %.1f -> %.1f ps (registers %.1f ps)" $gate_name $before \
      [mean_arrival $pins] [mean_arrival $registers]]
  }
}
puts [format "%d clock gate levels hoisted: gated %.1f ps, free %.1f ps" $hoisted [mean_arrival $gated] \
  [mean_arrival $free]]


# The free registers are delayed on their own leaves, in rounds of one
# buffer each, until they meet the gated ones. A delay buffer beside each
# leaf's registers keeps the chains short, where moving the clock gates up
# the tree (run R11) hung them on long wires.
proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centre_of {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
}

# the leaves of the free registers, for the SRAMs further down
set register_leaves [dict create]
foreach pin $free {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set register_leaves [$net getName] [driver_of $net]
}

set gated_mean [mean_arrival $gated]
set groups [dict create]
foreach pin $free {
  dict lappend groups [net_of $pin] $pin
}
set delay_count 0
for {set round 0} {$round < 16} {incr round} {
  set late {}
  dict for {net pins} $groups {
    if {[mean_arrival $pins] < $gated_mean - 8.0} {
      lappend late $pins
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach pins $late {
    insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins $pins -location [centre_of $pins] \
      -buffer_name register_clock_delay -net_name register_clock_delay
    incr delay_count
  }
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated]
}
puts [format "free registers delayed by %d buffers in %d rounds: gated %.1f ps, free %.1f ps" \
  $delay_count $round [mean_arrival $gated] [mean_arrival $free]]

# Hanging a gate one level higher moves its registers by a whole level of
# the tree (42 to 57 ps at SS in R42), and the mean that the hoisting aims
# at moves once the free registers are delayed. In R42 the feeder's port
# gate, 1.2 ps over its limit after one level, was hung a second one and
# its registers came 50 ps before the registers' mean here; after routing
# the earliest stood 60.9 ps before the mean at SS, over sign-off's port
# skew bound of 58.8 ps (5% of the period). Each gate of registers that
# capture the stream and step inputs whose mean stands more than
# port_early_tolerance (ps) before port_limit, now taken from the
# registers' mean, gets delay buffers in front of its clock pin, one at a
# time.
set port_early_tolerance 10.0
proc gate_clock_pin {pin} {
  set current $pin
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -of_objects $current]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    }
    set current [get_pins -quiet -of_objects $cell -filter "lib_pin_name==A"]
    if {[llength $current] != 1} {
      return ""
    }
  }
  return ""
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [mean_arrival $pins] [tcl::mathfunc::max {*}$arrivals]]
}

set port_limit [expr {[mean_arrival $registers] - 25.0}]
set port_gate_delays 0
dict for {gate_name pins} $gate_groups {
  set captures 0
  foreach pin $pins {
    if {[dict exists $port_captures [get_full_name [get_cells -of_objects $pin]]]} {
      incr captures
    }
  }
  if {2 * $captures <= [llength $pins]} {
    continue
  }
  set gate_pin [gate_clock_pin [lindex $pins 0]]
  if {$gate_pin eq ""} {
    error "no clock gate found above [get_full_name [lindex $pins 0]]"
  }
  set count 0
  while {[mean_arrival $pins] < $port_limit - $port_early_tolerance && $count < 4} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $gate_pin] -location [pin_location $gate_pin] \
      -buffer_name port_gate_delay -net_name port_gate_delay
    estimate_parasitics -placement
    incr count
    incr port_gate_delays
  }
  set mean [mean_arrival $registers]
  lassign [arrival_range $pins] earliest middle latest
  puts [format "  %s: %d registers, %d capture ports, %d delay buffers; %.1f / %.1f / %.1f ps from the mean %.1f ps" \
    $gate_name [llength $pins] $captures $count [expr {$earliest - $mean}] [expr {$middle - $mean}] \
    [expr {$latest - $mean}] $mean]
}
puts "port gates delayed by $port_gate_delays buffers"

# tiles
# Each tile's flops sit at its pin's arrival plus its own insertion delay,
# which its view gives as min and max clock tree paths. The tiles get a feed
# of their own from the port, down the spine to the channel and the band, and
# the feed and the register tree are then delayed against each other until
# the mean of the tiles' flops meets the mean of the top's registers.
set view [open build/ns_tile/ns_tile_ss.lib]
set text [read $view]
close $view
set paths [regexp -all -inline {clock_tree_path;\s*[^;]*?values\(\"([0-9.]+)\"\)\s*;\s*[^;]*?values\(\"([0-9.]+)\"\)} $text]
set insertion {}
foreach {match rise fall} $paths {
  lappend insertion $rise $fall
}
if {[llength $insertion] != 4} {
  error "expected min and max clock tree paths in the tile's SS view, found [llength $insertion] values"
}
set tile_insertion [expr {[tcl::mathop::+ {*}$insertion] / 4.0}]

set clock_net [$block findNet clk]
set tree_loads {}
foreach iterm [$clock_net getITerms] {
  lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set tile_pins {}
foreach tile $tiles {
  [$tile findITerm clk] connect $clock_net
  lappend tile_pins [get_pins [$tile getName]/clk]
}
estimate_parasitics -placement

# feed geometry from the tiles and the port
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set south {}
set north {}
set west_edge 0
set east_edge 1e9
set south_top 0
set north_bottom 1e9
foreach tile $tiles pin $tile_pins {
  set box [$tile getBBox]
  lassign [location_of [$tile findITerm clk]] x y
  if {$y < ([$core yMin] + [$core yMax]) / 2.0 / $dbu} {
    lappend south [list $tile $pin $x $y]
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    lappend north [list $tile $pin $x $y]
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
  if {$x < $centre} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set band [expr {([$core yMin] / double($dbu) + [lindex $south 0 3]) / 2.0}]
set channel [expr {($south_top + $north_bottom) / 2.0}]
foreach bterm [$clock_net getBTerms] {
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set port_location [list $port_x [expr {[$core yMax] / double($dbu) - 3.0}]]

proc feed {net pins location name} {
  insert_buffer -buffer_cell $::clock_root_buffer -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name $name
  return [net_of [lindex $pins 0]]
}

set root [feed clk $tile_pins $port_location tile_clock_root]
set root_buffer [driver_name [lindex $tile_pins 0]]
set middle [feed $root $tile_pins [list $centre $channel] tile_clock_channel]
set south_pins {}
foreach entry $south {
  lappend south_pins [lindex $entry 1]
}
set band_net [feed $middle $south_pins [list $centre $band] tile_clock_band]
foreach side {west east} {
  set pins {}
  set x_sum 0.0
  foreach entry $south {
    lassign $entry tile pin x y
    if {($side eq "west") == ($x < $centre)} {
      lappend pins $pin
      set x_sum [expr {$x_sum + $x}]
    }
  }
  feed $band_net $pins [list [expr {$x_sum / [llength $pins]}] $band] tile_clock_band_$side
}

# one buffer beside each south pin, in the spine for each north pin
set leaves {}
foreach entry [concat $south $north] {
  lassign $entry tile pin x y
  if {$y < $channel} {
    set location [list $x [expr {$y - 3.0}]]
  } elseif {$x < $centre} {
    set location [list [expr {$west_edge + 2.5}] [expr {$north_bottom + 1.5}]]
  } else {
    set location [list [expr {$east_edge - 2.5}] [expr {$north_bottom + 1.5}]]
  }
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [list $pin] -location $location \
    -buffer_name tile_clock_[$tile getName] -net_name tile_clock_[$tile getName]
  lappend leaves [list $tile $pin $location [driver_name $pin]]
}
estimate_parasitics -placement

# The north tiles' feed is two buffers shorter, so they are delayed to the
# latest tile.
proc delay_before {inst_name location name} {
  insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $inst_name/A] -location $location \
    -buffer_name $name -net_name $name
  estimate_parasitics -placement
}

set latest 0
foreach pin $tile_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
foreach entry $leaves {
  lassign $entry tile pin location leaf
  set count 0
  while {[get_property $pin arrival_max_rise] < $latest - 8.0 && $count < 12} {
    delay_before $leaf $location tile_clock_delay_[$tile getName]_$count
    incr count
  }
}

# feed against register tree
set target [expr {[mean_arrival $registers] - $tile_insertion}]
set count 0
while {[mean_arrival $tile_pins] < $target - 10.0 && $count < 20} {
  delay_before $root_buffer $port_location tile_clock_delay_$count
  incr count
}
set tree_head [lindex $tree_loads 0]
set tree_delay 0
while {[mean_arrival $tile_pins] > [mean_arrival $registers] - $tile_insertion + 10.0 && $tree_delay < 20} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [net_of [lindex $tree_loads 0]] -load_pins $tree_loads \
    -location $port_location -buffer_name clock_delay_$tree_delay -net_name clock_delay_$tree_delay
  set tree_loads [get_pins [driver_name $tree_head]/A]
  estimate_parasitics -placement
  incr tree_delay
}
puts [format "tile pins at %.1f ps, registers at %.1f ps, tile insertion %.1f ps (feed delay %d, tree delay %d buffers)" \
  [mean_arrival $tile_pins] [mean_arrival $registers] $tile_insertion $count $tree_delay]
foreach pin $tile_pins {
  puts [format "  %-20s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# SRAMs
# Each SRAM gets a buffer beside its clock pin, fed from the nearest leaf,
# and delay buffers until it is clocked 50 ps ahead of the registers, which
# covers its 50 ps hold time on the inputs that the registers drive.
set sram_target [expr {[mean_arrival $registers] - 50.0}]
foreach entry $srams {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [location_of $pin] pin_x pin_y
  set best ""
  dict for {net driver} $register_leaves {
    lassign [location_of $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [$inst getName]"
  }
  $pin connect [$block findNet $best]
  estimate_parasitics -placement
  set sta_pin [get_pins [$inst getName]/clk]
  set box [$inst getBBox]
  set beside [list [expr {[$box xMin] / double($dbu) - 1.0}] $pin_y]
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [list $sta_pin] -location $beside \
    -buffer_name sram_clock -net_name sram_clock
  estimate_parasitics -placement
  set count 0
  while {[get_property $sta_pin arrival_max_rise] < $sram_target - 8.0 && $count < 16} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [driver_name $sta_pin]/A] -location $beside \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s/clk at %.1f ps (target %.1f), on %s %.1f um away, %d delay buffers" [$inst getName] \
    [get_property $sta_pin arrival_max_rise] $sram_target $best $best_distance $count]
}

# Port budgets follow the tree's mean arrival, so the SDC is read again, on
# the tree's estimated wires: the reference register is chosen as it is read.
estimate_parasitics -placement
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
report_clock_latency -clocks clk -scenes SS
report_clock_latency -clocks clk -scenes FF

set_placement_padding -global -left 1 -right 1
settle_near
detailed_placement
write_db $build/6_cts_tree.odb
estimate_parasitics -placement
repair_design
# Hold takes the kit's delay cells, as in the tile. With BUFx2 alone the
# tree stage put 1,572 hold buffers in, 703 of them where the band meets the
# spine beside u_tile_1 (506 on the injection inputs and their port
# registers), and its global route overflowed there (784 gcells at 0.15).
# With the delay cells it took 1,127, and the route had no overflow (R39).
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns $repair_tns
# The ports' own nets are left alone, so that the delay goes in behind each
# port's buffer: placed in front of it, a delay cell at an input left the
# port unbuffered, and the global-route stage's new port buffers (259)
# then pushed the old ones up to 50 um along the crowded band (R40).
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend port_nets $net
  }
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
repair_hold $hold_margin
foreach net $port_nets {
  $net setDoNotTouch 0
}
settle_near
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# insert_buffer gives a new net the number of its buffer, so the two share a
# name. The SPEF names a node by its net, and a reader then takes such a
# node for a pin of the buffer and drops it (STA-1652 on 1,000 nodes of the
# tree in R17's final, whose tile feed was timed without its wires). Every
# net that shares an instance's name gets a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name could not be renamed"
    }
    incr renamed
  }
}
puts "$renamed nets renamed apart from their buffers"

write_db $build/6_cts.odb

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage cts
