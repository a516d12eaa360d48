proc microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

# the tile's own block, read once into a database of its own
proc tile_block {tile_database} {
  global tile_blocks
  if {![info exists tile_blocks($tile_database)]} {
    if {$tile_database eq "" || ![file readable $tile_database]} {
      error "the top is counted flat, so it needs TILE_DATABASE, the tile's own database (given: \"$tile_database\")"
    }
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_database
    set tile_blocks($tile_database) [[$tile_db getChip] getBlock]
  }
  return $tile_blocks($tile_database)
}

proc tile_instances {block} {
  set tiles {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "ns_tile"} {
      lappend tiles $instance
    }
  }
  return $tiles
}

# cells (taps included, fill and decaps left out) and macros, in um2
proc placed_area {block} {
  set cells 0.0
  set macros 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# At the top every tile counts with its own cells and store, not its outline.
proc utilization {block level tile_database} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  lassign [placed_area $block] cells macros
  set tiles [tile_instances $block]
  if {$level eq "glomma_ns"} {
    lassign [placed_area [tile_block $tile_database]] tile_cells tile_macros
    foreach instance $tiles {
      set master [$instance getMaster]
      set outline [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set macros [expr {$macros - $outline + $tile_macros}]
      set cells [expr {$cells + $tile_cells}]
    }
  }
  set percent [expr {100.0 * ($cells + $macros) / $core_area}]
  return [list $percent $cells $macros $core_area [llength $tiles]]
}

proc utilization_target {level} {
  return [dict get {ns_tile 58.0 glomma_ns 52.0} $level]
}

# standard cells and SLVT cells, taps, fill and decaps left out
proc vt_count {block} {
  set cells 0
  set slvt 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# At the top the share is flat, with each tile's own cells counted once for
# every instance.
proc slvt_share {block level tile_database} {
  lassign [vt_count $block] cells slvt
  set tiles [tile_instances $block]
  if {$level eq "glomma_ns"} {
    lassign [vt_count [tile_block $tile_database]] tile_cells tile_slvt
    set cells [expr {$cells + [llength $tiles] * $tile_cells}]
    set slvt [expr {$slvt + [llength $tiles] * $tile_slvt}]
  }
  set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  return [list $percent $slvt $cells [llength $tiles]]
}

proc slvt_limit {} {
  return 35.0
}
