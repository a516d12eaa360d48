proc microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

# cells (taps included, fill left out) and macros, in um2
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
  set tiles 0
  if {$level eq "glomma_ns"} {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_database
    lassign [placed_area [[$tile_db getChip] getBlock]] tile_cells tile_macros
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      if {[$master getName] eq "ns_tile"} {
        incr tiles
        set outline [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set macros [expr {$macros - $outline + $tile_macros}]
        set cells [expr {$cells + $tile_cells}]
      }
    }
  }
  set percent [expr {100.0 * ($cells + $macros) / $core_area}]
  return [list $percent $cells $macros $core_area $tiles]
}

proc utilization_target {level} {
  return [dict get {ns_tile 58.0 glomma_ns 52.0} $level]
}
