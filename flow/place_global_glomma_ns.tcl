source flow/setup.tcl
read_corner SS
read_db $build/4_pdn.odb
read_constraints
set_parasitics
dont_use_cells
set_routing_layers -signal [join $signal_layers -]

set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven -keep_resize_below_overflow 0 {*}$routability -density $place_density -pad_left 1 -pad_right 1
global_connect

source flow/scan_stitch.tcl
global_connect

write_db $build/5_1_place_global.odb
