# Outputs that logic drives straight to the port get a buffer of their own
# beside the port, as sign-off's port check asks: in R26, where placement no
# longer kept the global placer's buffers on the ports, 53 ports met logic
# (volt_valid from an AND2, apb_pready and others). A tile's output is
# logic too: counting standard cells alone, R42 left the 40 scan outputs
# that the tiles drive straight to their ports without a buffer. Inputs get
# theirs from buffer_bare_inputs.
proc buffer_bare_outputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master getType] eq "CORE" && ![regexp {^(BUF|INV|TIE)} [$master getName]])} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name output -net_name output_net
    incr added
  }
  puts "output buffers added: $added"
}

# The clock gates' sizing (size_clock_gates, gate_slew_limit) is in
# flow/clock_leaves.tcl, shared with the tile's tree stage.
source flow/clock_leaves.tcl


# A tile's output drives the top's wire from a cell inside the tile, whose
# load limit R26's views did not carry: in R26's flat timing 17 scan outputs
# of the south-row tiles, which run to their ports at the north edge, loaded
# their BUFx3 with up to 112.2 fF (at most 92.2 fF). The views now carry
# each output's limit for the top's own repair. In the ECO each tile output
# whose net carries more than tile_output_load (fF, the tile pin's own
# capacitance in the view included) gets a buffer at the tile's pin.
set tile_output_load 50
proc buffer_tile_outputs {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$net getName]
      sta::redirect_string_begin
      report_net -digits 2 $name
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
        error "no load for $name: $text"
      }
      if {$load <= $limit} {
        continue
      }
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
        -buffer_name eco_tile_output -net_name eco_tile_output_net
      puts [format "%s/%s: %.1f fF, buffered" [$inst getName] [[$iterm getMTerm] getName] $load]
      incr added
    }
  }
  puts "tile output buffers added: $added"
}
