source flow/setup.tcl
set corner $::env(CORNER)
read_corner $corner
read_db $build/9_final.odb

# Input transition budget of a level's data inputs, in ps: a tile row's
# buffer in the spine drives its bus bit along the channel or the band to
# two tiles' pins, up to 110 um (flow/tile_nets.tcl). write_timing_model
# gives each input a scalar setup and hold check, taken at the transition
# that the input gets in this session, and writes no transition limit. With
# the SDC's driving cell (BUFx2) the checks were taken at about 15 ps, while
# the top brought up to 1.6 ns to the tile's pins unrepaired (927 of 1,256
# over 320 ps in R25), and the hierarchical setup at u_tile_0/scan_in[2]
# read +160.1 ps where flat timing read -28.7 ps. The views are therefore
# written with no driver on any input (the top times its own drivers): every
# data input takes view_input_transition at the slow end, so that setup
# checks are taken at the budget, and 0 at the fast end, so that hold checks
# are taken at the fastest arrival; and each data input pin of the Liberty
# gets the budget as its max_transition, which the top's repair and its
# sign-off then hold.
set view_input_transition 200

# the SDC leaves the clock undriven for timing views
set ::abstract_views 1
set ::clock_tree_built 1
read_spef $build/9_final.spef
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "timing view: the SDC's driving cell left out ([llength [lindex $args end]] ports)"
}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $view_input_transition $data_inputs
set_input_transition -min 0 $data_inputs
read_spef $build/9_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
set lib $build/${design}_$name.lib
write_timing_model -library_name ${design}_$name -cell_name $design $lib

# the budget as each data input's max_transition
set names {}
foreach port $data_inputs {
  dict set names [get_full_name $port] 1
}
set handle [open $lib]
set text [read $handle]
close $handle
set limited 0
set out {}
foreach line [split $text \n] {
  lappend out $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent pin]} {
    set current $pin
  } elseif {[info exists current] && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
    if {[dict exists $names $current]} {
      lappend out "${indent}max_transition : [format %.4f $view_input_transition];"
      incr limited
    }
    unset current
  } elseif {[regexp {^\s*(direction|bus_type)\s*:} $line]} {
    unset -nocomplain current
  }
}
if {$limited != [dict size $names]} {
  error "max_transition written on $limited of [dict size $names] data inputs of $lib"
}
set handle [open $lib w]
puts -nonewline $handle [join $out \n]
close $handle
puts "$lib: max_transition $view_input_transition ps on $limited data inputs"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
