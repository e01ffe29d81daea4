# xcvr, functional mode

# clocks
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Sign-off holds the functional mode here. The flow leaves both test inputs
# free, so that placement and hold repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: no scan shift, reset synchronizers in use
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# Loads go on signal ports only: the supply ports exist once the grid is
# built, and a load on one crashes OpenSTA.
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports fr_*]
set_load 0.020 [get_ports apb_*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# front end, west
set front_end_inputs [get_ports {fe_rx_sample[*] fe_rx_strobe fe_tx_strobe}]
set front_end_outputs [get_ports {fe_tx_sample[*] fe_nco_step[*]}]
set_input_delay {*}$core_clock -max 2.6 $front_end_inputs
set_input_delay {*}$core_clock -min 0.0 $front_end_inputs
set_output_delay {*}$core_clock -max 2.6 $front_end_outputs
set_output_delay {*}$core_clock -min 0.0 $front_end_outputs

# framer, east
set framer_inputs [get_ports {fr_tx_data[*] fr_tx_valid fr_rx_ready}]
set framer_outputs [get_ports {fr_tx_ready fr_rx_data[*] fr_rx_valid}]
set_input_delay {*}$core_clock -max 3.6 $framer_inputs
set_input_delay {*}$core_clock -min 0.0 $framer_inputs
set_output_delay {*}$core_clock -max 3.6 $framer_outputs
set_output_delay {*}$core_clock -min 0.0 $framer_outputs

# APB, north
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains, south
# Chains 0 to 7 shift on clk and chain 8 on pclk. The ports carry no data in
# this mode; a fifth of the period keeps each chain's ends close to its pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 1.45 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 1.45 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# resets
# Each reset is asserted asynchronously and released through its domain's
# synchronizer, so it is bounded by one core period and has no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# APB handshake, pclk to clk
# The request level enters a two-flop synchronizer, and address, data and
# direction are held behind it until the acknowledge. One core period bounds
# all of them, so the held bits settle before the synchronized request is used.
set request_capture [get_pins {u_access.u_request_sync.first_stage*/D u_access.access_*/D}]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks pclk] -to $request_capture
set_false_path -hold -from [get_clocks pclk] -to $request_capture

# APB handshake, clk to pclk
# The acknowledge and the core-ready level enter two-flop synchronizers, and
# the read data is held behind the acknowledge. The same bound of one core
# period keeps the data ahead of the synchronized acknowledge.
set response_capture [get_pins {u_apb.u_acknowledge_sync.first_stage*/D u_apb.u_core_ready_sync.first_stage*/D u_apb.apb_rdata*/D}]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk] -to $response_capture
set_false_path -hold -from [get_clocks clk] -to $response_capture
