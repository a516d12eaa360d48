# clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# drivers and loads
# Timing views are written with no driver on the clock ports, because
# write_timing_model adds the driver's delay to every arc (set abstract_views).
if {[info exists ::abstract_views] && $::abstract_views} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# injection and voltage streams
set stream_inputs [get_ports {inj_valid inj_kind inj_data* volt_ready}]
set stream_outputs [get_ports {inj_ready volt_valid volt_data*}]
set_input_delay {*}$core -max 470 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# step control
set_input_delay {*}$core -max 530 [get_ports step_start]
set_input_delay {*}$core -min 0 [get_ports step_start]
set_output_delay {*}$core -max 530 [get_ports step_done]
set_output_delay {*}$core -min 0 [get_ports step_done]

# apb slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan and test
# Chain 43 belongs to the apb domain and shifts on pclk, so its ports are timed
# against pclk. Every other chain shifts on clk.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in\[$chain\]]
  lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set core_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $core_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set apb_budget [expr {0.2 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[43]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[43]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[43]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[43]}]

# rst_n reaches only the first stage of the core reset synchronizer. It is
# asynchronous, so it is bounded to one core period and its hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
set_false_path -hold -from [get_ports rst_n]

# presetn reaches only the first stage of the apb reset synchronizer. It is
# asynchronous, so it gets the same bound as rst_n and its hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 1176
set_false_path -hold -from [get_ports presetn]

# Every path between clk and pclk belongs to the apb bridge. The request,
# acknowledge and core reset state cross through sync_2ff, and the address,
# write data, read data and error flag are held by the handshake until the
# other side has taken them. Each path is bounded to one core period, so a held
# bus settles before its synchronized strobe can enable the capture, and hold
# is not checked across.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1176
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
