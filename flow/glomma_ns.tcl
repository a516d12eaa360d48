set design glomma_ns
set clock_period 1176
set blackboxes {ns_tile}
set macro_masters {fakeram_256x128 fakeram7_128x64 ns_tile}

# floorplan
set utilization 0.52
set aspect 1.6
set core_margin 2.16
set macro_halo 2.0
# Bands and channels are sized so that their wires take at most this share
# of the M4 and M6 tracks (south band, tile channel) or of the M3, M5 and M7
# tracks (strip between the injection buffers).
set track_share 0.7
# no wire runs between tile columns, so that channel is two macro halos
set column_channel 2.16

# routing
set signal_layers {M2 M7}
set pin_layer M5

# power grid
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0}
set m8_strap {-width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0}
set m9_strap {-width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0}

# scan chains by clock, as scan port bits
set scan_chains {clk {40 41 42} pclk {43}}

# placement
set place_density 0.70
set place_routability 0
set loop_from {u_solver/u_engine/u_accumulator/result* u_solver/u_engine/u_accumulator/target_held* u_solver/u_engine/u_accumulator/bypass_held*}
set loop_to {u_solver/u_engine/u_accumulator/result* u_solver/u_engine/u_register_file/*}

# clock tree
set clock_layers {M4 M7}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4f_ASAP7_75t_L
# The builder's leaves of 20 sinks in 50 um gave the solver's register file
# 82.8 ps of slew at TT in R17 (at most 60).
set cts_cluster_size 12
set cts_cluster_diameter 30
set grt_clock_slew 60

# repair after the tree, in ps
# Setup repair works on the worst path only: with every endpoint, its first
# pass at the tree had not ended after 30 minutes.
set setup_margin 0
# Hold repaired at the global route with 3 ps in hand ended at -5.5 ps at FF
# on the routed top (R17), so the margin covers that loss.
set hold_margin 10
set repair_tns 0

# global routing
set layer_adjustment 0.25
