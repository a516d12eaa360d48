set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl
set_thread_count $::env(THREADS)

proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
      set name [string map [list VT ${vt}VT C $corner] $group]
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  return $files
}

# the kit cells go first so that their units (ps, fF) hold for the SDC
proc read_corner {corner} {
  global platform macro_masters
  source $platform/liberty_suppressions.tcl
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  foreach master $macro_masters {
    if {$master eq "ns_tile"} {
      read_liberty build/ns_tile/ns_tile_[string tolower $corner].lib
    } else {
      read_liberty $platform/lib/NLDM/$master.lib
    }
  }
}

# repair and reports after the tree see the slow and the fast corner together
proc read_corners {corners} {
  global platform macro_masters
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
    foreach master $macro_masters {
      if {$master eq "ns_tile"} {
        read_liberty -corner $corner build/ns_tile/ns_tile_[string tolower $corner].lib
      } else {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
      }
    }
  }
}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    if {$master eq "ns_tile"} {
      read_lef build/ns_tile/ns_tile.lef
    } else {
      read_lef $platform/lef/$master.lef
    }
  }
}

proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC)]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $messages]
  if {$warnings > 0 && $::env(SDC_STRICT)} {
    error "the SDC gave $warnings warnings"
  }
}

# The flow leaves scan_en free, so that shift paths get hold repair too.
# Sign-off's modes hold both controls by case analysis, so their own paths
# are never timed there, and the flow does not time them either.
proc free_scan_controls {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set_false_path -from $controls
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Unlike synthesis, the resizer may size the SDFH scan flops.
proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN*}
}

# The kit's delay cells are barred with every other *xp* cell, but HB4xp67
# gives 2.6 times the delay of a BUFx2 for 1.4 times its area, so they are
# freed while hold is repaired and barred again for every other repair.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -skip_last_gasp
  set_dont_use $delay_cells
}

# Every data input gets a buffer of its own in front of the logic that it
# feeds, as sign-off's port check asks (in_valid and tile_id[2] met logic
# directly in R20). The scan controls are held by case analysis in every
# mode and need none. It returns the number of buffers added.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in {clk scan_en test_mode}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input -net_name input_net
      incr added
    }
  }
  puts "input buffers added: $added"
  return $added
}

# Rows are cut where a placement blockage crosses them, so that the taps and
# end caps that follow stand only in open rows.
proc cut_blocked_rows {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]
          || [$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set step [$site getWidth]
      set left [$box xMin]
      set right [$box xMax]
      set y [$box yMin]
      odb::dbRow_destroy $row
      set count [expr {([$area xMin] - $left) / $step}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $count $step
      }
      set start [expr {$left + (([$area xMax] - $left + $step - 1) / $step) * $step}]
      set count [expr {($right - $start) / $step}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $count $step
      }
    }
  }
}

# Repair and the tree builder put buffers along nets and at ports, some of
# them outside the core, on macros or on blocked strips, and the legalizer
# searches only about 27 um. Each such cell is moved into the core and then
# dropped straight down until it is clear, which lands it in open rows.
proc settle_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$inst isFixed] || [$master isBlock] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $obstacles {
        if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
          set y [expr {[$box yMin] - $height}]
          set moved 1
        }
      }
    }
    $inst setLocation $x $y
  }
}
