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

# a net on an output port is moved off its constant driver
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_constant_driver {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set left 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          incr left
        }
      }
      if {$left == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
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

# Each domain is cut into vertical stripes of equal flop count, one for each
# chain, and each stripe is walked in bands of 10 um, alternating direction.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set report [open $build/reports/scan_chains.txt w]
dict for {root chains} $scan_chains {
  set flops {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend stripe [list $row $key $inst]
    }
    set stripe [lsort -integer -index 1 $stripe]
    set stripe [lsort -integer -index 0 $stripe]

    set port [lindex $chains $chain]
    set net [port_net "scan_in\[$port\]"]
    foreach entry $stripe {
      set inst [lindex $entry 2]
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

    # the last flop drives the scan output port
    set out [$block findBTerm "scan_out\[$port\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      drop_constant_driver $old
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "scan chain $port ends on a net that already drives a port"
    }
    $out connect $net
    puts $report [format "chain %-3d clock %-5s flops %d" $port $root [llength $stripe]]
  }
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
