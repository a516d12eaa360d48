# usage: LEVEL=ns_tile DATABASE=build/ns_tile/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# the top also needs TILE_DATABASE, the tile's own placed or final database

source [file join [file dirname [info script]] utilization.tcl]

set level $::env(LEVEL)
set failures 0
set tolerance_um 0.01

proc report {verdict name figure} {
  global failures
  if {$verdict ne "PASS" && $verdict ne "NOT RUN"} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-7s %-14s %s" $verdict $name $figure]
}

proc judge {ok name figure} {
  report [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_macro {instance} {
  return [[$instance getMaster] isBlock]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# a stage of sync_2ff, by its register name or by the module it was read in
proc is_synchronizer {instance} {
  if {[regexp {(^|[./])stage_[12]([^0-9]|$)} [$instance getName]]} {
    return 1
  }
  set module [$instance getModule]
  return [expr {$module ne "NULL" && [string match sync_2ff* [$module getName]]}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc first_input {instance {name ""}} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && ($name eq "" || [[$iterm getMTerm] getName] eq $name)} {
      return $iterm
    }
  }
  return NULL
}

# follows a net back through buffers (and clock gates and inverters when asked) to a port
proc source_port {net {through_gates 0}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind term
    if {$kind eq "bterm"} {
      return [$term getName]
    }
    set instance [$term getInst]
    set master [[$instance getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set input [first_input $instance]
    } elseif {$through_gates && [string match ICG* $master]} {
      set input [first_input $instance CLK]
    } elseif {$through_gates && [string match *INV* $master]} {
      set input [first_input $instance]
    } else {
      return ""
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_centre [expr {($die_x0 + $die_x1) / 2.0}]

# flow settings
source flow/$level.tcl

# utilization
set tile_database [expr {[info exists ::env(TILE_DATABASE)] ? $::env(TILE_DATABASE) : ""}]
lassign [utilization $block $level $tile_database] percent cells macros core_area tile_count
set target [utilization_target $level]
judge [expr {abs($percent - $target) <= 2.0}] utilization \
  [format "%.1f%% (%.0f um2 of cells, %.0f um2 of macros, %score %.0f um2; target %.0f +-2)" \
     $percent $cells $macros [expr {$tile_count ? "$tile_count tiles counted flat, " : ""}] $core_area $target]

# keep-out strips beside macros
set obstacles {}
foreach instance [$block getInsts] {
  if {[is_macro $instance]} {
    lappend obstacles [list [$instance getName] [box_um [$instance getBBox]]]
  }
}
set crowded {}
set strips 0
foreach entry $obstacles {
  lassign $entry name box
  lassign $box x0 y0 x1 y1
  set others [lmap other $obstacles {expr {[lindex $other 0] eq $name ? [continue] : [lindex $other 1]}}]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {$x0 - [lindex $core 0]}] }
      east  { set gap [expr {[lindex $core 2] - $x1}] }
      south { set gap [expr {$y0 - [lindex $core 1]}] }
      north { set gap [expr {[lindex $core 3] - $y1}] }
    }
    foreach other $others {
      lassign $other a0 b0 a1 b1
      set rows_overlap [expr {$b0 < $y1 - $tolerance_um && $b1 > $y0 + $tolerance_um}]
      set columns_overlap [expr {$a0 < $x1 - $tolerance_um && $a1 > $x0 + $tolerance_um}]
      if {$side eq "west" && $rows_overlap && $a1 <= $x0 + $tolerance_um} { set gap [expr {min($gap, $x0 - $a1)}] }
      if {$side eq "east" && $rows_overlap && $a0 >= $x1 - $tolerance_um} { set gap [expr {min($gap, $a0 - $x1)}] }
      if {$side eq "south" && $columns_overlap && $b1 <= $y0 + $tolerance_um} { set gap [expr {min($gap, $y0 - $b1)}] }
      if {$side eq "north" && $columns_overlap && $b0 >= $y1 - $tolerance_um} { set gap [expr {min($gap, $b0 - $y1)}] }
    }
    if {$gap <= $tolerance_um || $gap >= 14.0} {
      continue
    }
    incr strips
    switch $side {
      west  { set strip [list [expr {$x0 - $gap}] $y0 $x0 $y1] }
      east  { set strip [list $x1 $y0 [expr {$x1 + $gap}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $gap}] $x1 $y0] }
      north { set strip [list $x0 $y1 $x1 [expr {$y1 + $gap}]] }
    }
    lassign $strip s0 t0 s1 t1
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      if {[$master isBlock] || [is_filler $master] || ![$instance isPlaced]} {
        continue
      }
      lassign [box_um [$instance getBBox]] c0 d0 c1 d1
      if {$c0 < $s1 - $tolerance_um && $c1 > $s0 + $tolerance_um && $d0 < $t1 - $tolerance_um && $d1 > $t0 + $tolerance_um} {
        lappend crowded "[$instance getName] ($side of $name, strip [format %.1f $gap] um)"
      }
    }
  }
}
judge [expr {[llength $crowded] == 0}] keep_out \
  "[llength $crowded] cells in $strips strips under 14 um beside macros[expr {[llength $crowded] ? ": [some $crowded]" : ""}]"

# pin sides and order
set misplaced {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bbox [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0 || $bbox eq "NULL" || [$bbox xMax] <= [$bbox xMin] && [$bbox yMax] <= [$bbox yMin]} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign [box_um $bbox] x0 y0 x1 y1
  if {$y0 <= $die_y0 + $tolerance_um} {
    set side south
  } elseif {$y1 >= $die_y1 - $tolerance_um} {
    set side north
  } elseif {$x0 <= $die_x0 + $tolerance_um} {
    set side west
  } elseif {$x1 >= $die_x1 - $tolerance_um} {
    set side east
  } else {
    set side inside
  }
  if {$level eq "ns_tile" || [regexp {^(inj|volt)_} $name]} {
    set wanted south
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, not $wanted)"
  }
  if {$level eq "glomma_ns" && $side eq "south"} {
    lappend south [list [expr {($x0 + $x1) / 2.0}] $name]
  }
}
judge [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] signal pins off their edge[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

if {$level eq "glomma_ns"} {
  set handle [open constraints/south_pins.txt]
  set committed [lmap line [split [read $handle] \n] {
    expr {[string trim $line] eq "" || [string match #* [string trim $line]] ? [continue] : [string trim $line]}
  }]
  close $handle
  set placed [lmap pin [lsort -real -index 0 $south] {lindex $pin 1}]
  set first ""
  for {set index 0} {$index < max([llength $committed], [llength $placed])} {incr index} {
    if {[lindex $committed $index] ne [lindex $placed $index]} {
      set first "position $index holds [lindex $placed $index], not [lindex $committed $index]"
      break
    }
  }
  judge [expr {$first eq ""}] pin_order \
    "[llength $placed] south pins against [llength $committed] in constraints/south_pins.txt[expr {$first ne "" ? ": $first" : ""}]"
}

# macro orientation
set wrong {}
set count 0
foreach instance [$block getInsts] {
  if {![is_macro $instance]} {
    continue
  }
  incr count
  set master [[$instance getMaster] getName]
  set orient [$instance getOrient]
  if {$master eq "ns_tile"} {
    lassign [box_um [$instance getBBox]] x0 y0 x1 y1
    set allowed [expr {($x0 + $x1) / 2.0 < $die_centre ? "R0" : "MY"}]
  } else {
    set allowed {R0 MY}
  }
  if {$orient ni $allowed} {
    lappend wrong "[$instance getName] $orient (allowed [join $allowed " or "])"
  }
}
judge [expr {[llength $wrong] == 0}] macro_orient \
  "[llength $wrong] of $count macros wrongly turned[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"

# outline and channels
if {$level eq "glomma_ns"} {
  set aspect [expr {$die_width / $die_height}]
  judge [expr {abs($aspect / 1.6 - 1.0) <= 0.01}] aspect \
    [format "%.3f:1 (%.1f by %.1f um; target 1.6:1 within 1%%)" $aspect $die_width $die_height]

  set tiles [lmap instance [$block getInsts] {
    expr {[[$instance getMaster] getName] eq "ns_tile" ? $instance : [continue]}
  }]
  set channels {}
  foreach group {west east} {
    set boxes {}
    foreach instance $tiles {
      set box [box_um [$instance getBBox]]
      set west [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 < $die_centre}]
      if {$west == ($group eq "west")} {
        lappend boxes [list [$instance getName] $box]
      }
    }
    foreach one $boxes {
      foreach two $boxes {
        lassign [lindex $one 1] x0 y0 x1 y1
        lassign [lindex $two 1] a0 b0 a1 b1
        if {$b0 < $y1 && $b1 > $y0 && $a0 >= $x1 - $tolerance_um} {
          lappend channels [list [expr {$a0 - $x1}] "[lindex $one 0] to [lindex $two 0]"]
        }
        if {$a0 < $x1 && $a1 > $x0 && $b0 >= $y1 - $tolerance_um} {
          lappend channels [list [expr {$b0 - $y1}] "[lindex $one 0] to [lindex $two 0]"]
        }
      }
    }
  }
  if {[llength $tiles] != 8 || [llength $channels] == 0} {
    judge 0 channels "[llength $tiles] tiles and [llength $channels] channels found, so the array can't be measured"
  } else {
    set widest [lindex [lsort -real -index 0 -decreasing $channels] 0]
    judge [expr {[lindex $widest 0] <= 12.0 + $tolerance_um}] channels \
      [format "widest %.2f um (%s; at most 12)" {*}$widest]
  }
}

# routing layers
set layers {ns_tile {M2 M6} glomma_ns {M2 M7}}
judge [expr {$signal_layers eq [dict get $layers $level]}] layers \
  "signal_layers {$signal_layers} in flow/$level.tcl (required {[dict get $layers $level]})"

# scan flops and clock gates
set plain {}
set flops 0
set scan_flops {}
set gates 0
set loose_gates {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* $name]} {
    incr gates
    set enable [$instance findITerm SE]
    set port [expr {$enable eq "NULL" ? "" : [source_port [$enable getNet]]}]
    if {$port ne "scan_en"} {
      lappend loose_gates "[$instance getName] ([expr {$port eq "" ? "not a port" : $port}])"
    }
    continue
  }
  incr flops
  if {[regexp {^SDF[HL]} $name]} {
    lappend scan_flops $instance
  } elseif {![is_synchronizer $instance]} {
    lappend plain "[$instance getName] ($name)"
  }
}
judge [expr {$flops > 0 && [llength $plain] == 0}] scan_flops \
  "[llength $plain] of $flops flops are not scan flops outside the synchronizers[expr {[llength $plain] ? ": [some $plain]" : ""}]"
judge [expr {[llength $loose_gates] == 0}] gate_enables \
  "[llength $loose_gates] of $gates clock gates have SE off scan_en[expr {[llength $loose_gates] ? ": [some $loose_gates]" : ""}]"

# scan chains
set tied 0
foreach instance $scan_flops {
  set input [$instance findITerm SI]
  set driver [driver_of [$input getNet]]
  if {$driver eq "" || [lindex $driver 0] eq "iterm" && [string match TIE* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
    incr tied
  }
}
if {[llength $scan_flops] == 0} {
  report "NOT RUN" chains "the database holds no scan flops, so no chain is stitched yet"
} elseif {$tied == [llength $scan_flops]} {
  report "NOT RUN" chains "the chains are not stitched in this database (every SI is tied or open)"
} elseif {$tied > 0} {
  judge 0 chains "$tied of [llength $scan_flops] scan flops have a tied or open SI"
} else {
  set broken {}
  set visited {}
  set chains 0
  set longest 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    while {$end eq ""} {
      set next {}
      set frontier [list $net]
      while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        if {$current eq "NULL"} {
          continue
        }
        foreach bterm_out [$current getBTerms] {
          if {[string match scan_out* [$bterm_out getName]]} {
            lappend next [list port [$bterm_out getName]]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set instance [$iterm getInst]
          set master [[$instance getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next [list flop $instance]
          } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            foreach output [$instance getITerms] {
              if {[$output isOutputSignal]} {
                lappend frontier [$output getNet]
              }
            }
          }
        }
      }
      if {[llength $next] != 1} {
        set end "[$bterm getName] branches or stops after $length flops"
        lappend broken $end
        break
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {[dict exists $visited [$target getName]]} {
        lappend broken "[$bterm getName] meets [$target getName] twice"
        break
      }
      dict set visited [$target getName] 1
      incr length
      lappend clocks [source_port [[$target findITerm CLK] getNet] 1]
      set net [[$target findITerm QN] getNet]
    }
    if {$length > 0} {
      incr chains
      set longest [expr {max($longest, $length)}]
      if {[llength [lsort -unique $clocks]] > 1} {
        lappend broken "[$bterm getName] mixes clocks [lsort -unique $clocks]"
      }
    }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
  if {$unchained > 0} {
    lappend broken "$unchained scan flops are on no chain"
  }
  if {$level eq "ns_tile"} {
    set wanted [expr {($flops + 999) / 1000}]
    if {$chains != $wanted} {
      lappend broken "$chains chains for $flops flops (wanted $wanted)"
    }
  }
  judge [expr {[llength $broken] == 0}] chains \
    "$chains chains, longest $longest flops[expr {[llength $broken] ? ": [some $broken]" : ""}]"
}

puts "floorplan check of $level on $::env(DATABASE): $failures failed"
if {$failures} {
  exit 1
}
