# Buffers on the top's feedthroughs, the nets that join a port to tile pins
# through buffers alone. Timing-driven global placement buffers them early
# and leaves some of its buffers far off their nets: in R26's first try
# scan_in[33] reached u_tile_6 (at the north-east) through a BUFx24 at the
# die's south-west corner, 1,010 ps of transition at the tile's pin and
# -148.0 ps of setup after the tree. feedthrough_buffers lists them, so that
# they can be taken out and the net repaired again from its ends.
proc feedthrough_buffers {} {
  set block [ord::get_db_block]
  set found [tile_buffer_trees]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set buffers {}
    set ends 0
    set other 0
    if {[$bterm getIoType] eq "INPUT"} {
      # forward from the port through buffers to tile pins
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {$master eq "ns_tile"} {
            incr ends
          } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
          } else {
            incr other
          }
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      # backward from the port through buffers to a tile pin
      set current $net
      while {1} {
        set driver ""
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "" || [llength [$current getITerms]] > 2} {
          incr other
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "ns_tile"} {
          incr ends
          break
        }
        if {![string match BUF* $master] || [[$inst findITerm A] getNet] eq "NULL"} {
          incr other
          break
        }
        lappend buffers $inst
        set current [[$inst findITerm A] getNet]
      }
    }
    if {$ends > 0 && $other == 0 && [llength $buffers]} {
      lappend found {*}$buffers
    }
  }
  return [lsort -unique $found]
}

# Buffer trees that end on tile pins alone, from the output of any cell
# other than a buffer. The timing-driven global placer's repair for the
# tiles' input transitions leaves one buffered net for each tile pin, which
# doubles the nets in the channel between the tile rows (R26's first try).
proc tile_buffer_trees {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || $master eq "ns_tile"} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set buffers {}
      set tiles 0
      set other 0
      set nets [list $net]
      while {[llength $nets] && !$other} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set name [[$load getMaster] getName]
          if {$name eq "ns_tile"} {
            incr tiles
          } elseif {[string match BUF* $name] && [[$load findITerm Y] getNet] ne "NULL"} {
            lappend buffers $load
            lappend nets [[$load findITerm Y] getNet]
          } else {
            incr other
          }
        }
        if {[llength [$current getBTerms]]} {
          incr other
        }
      }
      if {$tiles > 0 && !$other && [llength $buffers]} {
        lappend found {*}$buffers
      }
    }
  }
  return $found
}

# Takes them out. remove_buffers strips every buffer of the design when its
# argument names none, so the names go one by one and the count is checked.
proc remove_feedthrough_buffers {} {
  set buffers [feedthrough_buffers]
  if {[llength $buffers] == 0} {
    puts "feedthrough buffers: none"
    return
  }
  set names [lmap inst $buffers {$inst getName}]
  set before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffers took $removed cells for [llength $names] feedthrough buffers"
  }
  puts "feedthrough buffers removed: $removed"
}

# One driver for each row of tiles on each bus bit. A side bus bit drives the
# same pin of four tiles, two on the channel between the tile rows and two
# on the band, from a register in the spine. Repair for the tiles' input
# transition split such nets into one buffered net for each tile pin (R26's
# first try: 826 of 1,035 nets into the tiles had one tile load), and the
# channel, which holds no cells, then carried two nets for each bit at the
# spine: 3,654 overflow at the global route, 3,202 of it on M6 at the
# channel's mouths. Here the tile pins of each net are grouped by the tile
# edge that they stand on, and each group gets one buffer driving only that
# group: a row on the channel from the spine at the channel's mouth, a row
# on the band from the band between its pins. The group's net is kept from
# repair (dont_touch), so it stays one net. The clock has a tree of its own, and the
# scan controls, which sign-off holds by case analysis, are left to repair.
proc group_tile_loads {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set lowest 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ns_tile"} {
      set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    }
  }
  set grouped 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set groups {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "ns_tile"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getName] in {clk scan_en test_mode}} {
        continue
      }
      set box [$inst getBBox]
      # the side of the spine, and the edge that the pin stands on
      set side [expr {[$box xMax] < $middle ? "west" : "east"}]
      dict lappend groups "$side [[$iterm getBBox] yMin]" $iterm
    }
    if {[dict size $groups] == 0} {
      continue
    }
    incr nets
    set name [$net getName]
    dict for {key iterms} $groups {
      lassign $key side edge
      set inner {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend inner [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
      }
      if {$edge > $lowest} {
        # a row on the channel: at the channel's mouth in the spine, the
        # nearest cell rows
        set x [expr {$side eq "west" ? [tcl::mathfunc::max {*}$inner] + 0.5 * $dbu
                                     : [tcl::mathfunc::min {*}$inner] - 2.5 * $dbu}]
        set y [expr {$edge - 4.0 * $dbu}]
      } else {
        # a row on the band: in the band, halfway between its pins, so that
        # one net for each bit runs from the spine along the band. Put at
        # the spine's corner (R26's second try), these buffers left 12,208
        # overflow where the band meets the spine; left to repair (third
        # try), each bit took two nets there, with 3,964 overflow.
        set xs [lmap iterm $iterms {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {$edge - 13.5 * $dbu}]
      }
      set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name tile_row -net_name tile_row_net
      set new [[lindex $iterms 0] getNet]
      if {$new eq "NULL" || [$new getName] eq $name} {
        error "insert_buffer left the tile pins of $name on their net"
      }
      $new setDoNotTouch 1
      incr grouped
    }
  }
  puts "tile rows: $grouped row buffers for $nets nets"
}
