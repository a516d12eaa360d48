source flow/setup.tcl
set corner $::env(CORNER)
read_corner $corner
read_db $build/9_final.odb

# the SDC leaves the clock undriven for timing views
set ::abstract_views 1
set ::clock_tree_built 1
read_spef $build/9_final.spef
read_constraints
read_spef $build/9_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $build/${design}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
