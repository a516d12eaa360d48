# clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128}]

# drivers and loads
# Timing views are written with no driver on clk, because
# write_timing_model adds the driver's delay to every arc (set abstract_views).
if {[info exists ::abstract_views] && $::abstract_views} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
# Each output crosses a channel of the top to a register or another tile:
# the outer tiles' outputs carried about 23 fF there (run R21).
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# boundary ports
# Every port is registered inside the tile, while the top carries the side
# buses across the die and through the channel registers. Inputs therefore
# arrive 60% into the period and outputs must leave by 30%, which gives the top
# 60% of each input path and 70% of each output path.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.6 * $period}] $inputs

# Each data and control input comes straight from a top register whose clock
# is balanced to the tile's mean, so it cannot change before that register's
# clock-to-output (about 45 ps at FF). Counting 35 ps of it here spares about
# four hold buffers an input, and flat timing checks the hold across the edge.
set launched [get_ports {in_valid in_kind* in_addr* in_data* out_hold start scale* tile_id*}]
set_input_delay {*}$core -min 35 $launched
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$core -max [expr {0.7 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
