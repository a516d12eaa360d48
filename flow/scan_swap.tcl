source flow/setup.tcl
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "the design has no scan_en port net"
}
set scan_enable [$scan_enable getNet]

# Each DFFHQN becomes the SDFH of the same drive and Vt. SDFH has QN only,
# like DFFHQN, so the data path is unchanged and the chains will invert.
# Synchronizer stages stay plain flops.
set swapped 0
set synchronizers {}
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend left "$name $master"
    }
    continue
  }
  if {[regexp {(^|/)stage_[12](\$|\[|$)} $name]} {
    lappend synchronizers $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI takes the flop's own QN, so that no
  # input floats and every SI pin is a timed endpoint.
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [join $left {, }]"
}

# clock gates take scan_en as their test enable
set gates 0
set stray {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      lappend stray [$inst getName]
    }
  }
}

set report [open $build/reports/scan.txt w]
puts $report "scan flops           $swapped"
puts $report "synchronizer flops   [llength $synchronizers]"
foreach name $synchronizers {
  puts $report "  $name"
}
puts $report "clock gates          $gates"
puts $report "gates off scan_en    [llength $stray]"
foreach name $stray {
  puts $report "  $name"
}
close $report
puts [exec cat $build/reports/scan.txt]
if {[llength $stray] > 0} {
  error "clock gates whose test enable is not scan_en"
}

write_db $build/3_scan.odb
