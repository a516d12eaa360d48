# Chains are stitched in order of placement, once global placement has put
# the scan flops near their logic. Sourced by place_global.tcl.

set block [ord::get_db_block]

# the clock port behind a flop, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Each scan port has a buffer of its own, placed at the chain's end flop, and
# its net carries the port's name. An output port is first taken off the
# constant that the netlist gave it. Returns the buffer.
proc port_buffer {name flop} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[$old getName] eq $name} {
      $old rename "${name}_constant"
    }
    drop_unused_tie $old
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net

  regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> port bit
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${port}_buffer_$bit]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${port}_${bit}_chain]
  } else {
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

# A tie cell is removed only with the last load of its net, because the
# netlist shares one constant net among many loads.
proc drop_unused_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  if {![dict exists $scan_chains $root]} {
    error "scan flops on clock $root, which has no chains"
  }
}

# the clock gate or port that a flop hangs from, before the tree
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Each domain is cut into vertical stripes of equal flop count, one for each
# chain. A stripe takes the flops of one clock gate in a run, because flops
# of different gates see the most skew and their shift paths would need hold
# buffers. Gates follow in bands of 10 um of their centroid, alternating
# direction, and so do the flops of a gate.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set report [open $build/reports/scan_chains.txt w]
dict for {root chains} $scan_chains {
  set flops {}
  set sums {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set group [clock_group $inst]
    lappend flops [list $x $y $inst $group]
    if {![dict exists $sums $group]} {
      dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] sum_x sum_y number
    dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr number]]
  }
  set centres {}
  dict for {group sum} $sums {
    lassign $sum sum_x sum_y number
    set x [expr {$sum_x / $number}]
    set row [expr {$sum_y / $number / $band}]
    dict set centres $group [list $row [expr {$row % 2 ? -$x : $x}]]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst group
      lassign [dict get $centres $group] group_row group_key
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend stripe [list $group_row $group_key $group $row $key $inst]
    }
    set stripe [lsort -integer -index 4 $stripe]
    set stripe [lsort -integer -index 3 $stripe]
    set stripe [lsort -index 2 $stripe]
    set stripe [lsort -integer -index 1 $stripe]
    set stripe [lsort -integer -index 0 $stripe]

    set port [lindex $chains $chain]
    set first_flop [lindex $stripe 0 5]
    set net [[[port_buffer "scan_in\[$port\]" $first_flop] findITerm Y] getNet]
    foreach entry $stripe {
      set inst [lindex $entry 5]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
    }

    # the last flop drives the scan output port through its buffer
    set last_flop [lindex $stripe end 5]
    [[port_buffer "scan_out\[$port\]" $last_flop] findITerm A] connect $net
    puts $report [format "chain %-3d clock %-5s flops %d" $port $root [llength $stripe]]
  }
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
