source flow/setup.tcl
read_corner SS
read_db $build/5_1_place_global.odb
read_constraints
free_scan_controls
set_parasitics
dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# electrical and setup repair
buffer_bare_inputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
global_connect

settle_cells

set_placement_padding -global -left 1 -right 1
detailed_placement

# Legalizing moves repair buffers off macros and blocked strips, which can
# leave long nets unbuffered, so repair once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_place.tcl

write_db $build/5_2_place.odb
