source flow/setup.tcl
# Detailed routing is most of the top's run, so it takes 12 threads whatever
# THREADS says, pinned here so that the route repeats exactly.
set_thread_count 12
read_corners {SS FF}
read_db $build/7_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database holds no global route"
}

# Global routing ran with M8 at no capacity (see the global route) and left
# no guide on it; the layer range above holds the router to M2 to M7.
# The route ends after pass 32: in R41 the markers stood at 9 from pass 19
# to pass 42, and the passes after it took 18 to 37 minutes each (R36: 22
# markers from pass 42 to 57). What is left goes to sign-off's routing and
# DRC checks. A marker report is written after every pass, so the markers'
# places are known while the route runs.
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
  -drc_report_iter_step 1 -droute_end_iter 32 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/8_route.odb
