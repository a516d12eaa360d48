source flow/setup.tcl
# Detailed routing is most of a level's run, so it takes 12 threads whatever
# THREADS says, pinned here so that the route repeats exactly.
set_thread_count 12
read_corners {SS FF}
read_db $build/7_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database holds no global route"
}

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/8_route.odb
