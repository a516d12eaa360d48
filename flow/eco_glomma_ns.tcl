# The top's ECO on its routed database: flow/eco.tcl with the top's router
# layers. The global router gets M8 at no capacity, so that it counts M7 over
# the tiles as open (see flow/global_route_glomma_ns.tcl), and the detailed
# router is then held to M2 to M7 again.
set eco_hooks(before_global_route) {
  set_routing_layers -signal [lindex $signal_layers 0]-M8 -clock [lindex $clock_layers 0]-M8
  set_global_routing_layer_adjustment M2-M6 $layer_adjustment
  set_global_routing_layer_adjustment M7 0.1
  set_global_routing_layer_adjustment M8 1.0
}
set eco_hooks(before_detailed_route) {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
# setup margin and clock slew at SS, as in the tile's ECO
set eco_setup_margin 5
set eco_clock_slew 65
# each second driver of a split leaf beside the first, as in the tile (R24)
set eco_split_place beside
source flow/eco.tcl
