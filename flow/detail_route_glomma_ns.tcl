source flow/setup.tcl
read_corners {SS FF}
read_db $build/7_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database holds no global route"
}

# Global routing ran with M8 at no capacity (see the global route), so the
# layer range is given here as well.
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/8_route.odb
