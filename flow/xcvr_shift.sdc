# xcvr, scan shift mode

# clocks
# Both clocks come from the tester at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# shift mode: every flop takes its scan input, and the reset synchronizers
# pass their reset pins straight through
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds both resets high, so shifting never clears a chain.
set_case_analysis 1 [get_ports {rst_n preset_n}]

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

# scan chains, south
# Chains 0 to 7 shift on clk and chain 8 on pclk. The tester drives and
# samples within a fifth of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 8.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 8.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# functional ports
# Their registers shift with the chains. The tester ignores these ports while
# shifting; they keep their functional budgets against the slower clocks.
set front_end_inputs [get_ports {fe_rx_sample[*] fe_rx_strobe fe_tx_strobe}]
set front_end_outputs [get_ports {fe_tx_sample[*] fe_nco_step[*]}]
set framer_inputs [get_ports {fr_tx_data[*] fr_tx_valid fr_rx_ready}]
set framer_outputs [get_ports {fr_tx_ready fr_rx_data[*] fr_rx_valid}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$core_clock -max 2.6 $front_end_inputs
set_input_delay {*}$core_clock -min 0.0 $front_end_inputs
set_output_delay {*}$core_clock -max 2.6 $front_end_outputs
set_output_delay {*}$core_clock -min 0.0 $front_end_outputs
set_input_delay {*}$core_clock -max 3.6 $framer_inputs
set_input_delay {*}$core_clock -min 0.0 $framer_inputs
set_output_delay {*}$core_clock -max 3.6 $framer_outputs
set_output_delay {*}$core_clock -min 0.0 $framer_outputs
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# APB handshake
# The two clocks come from one tester but no chain crosses between them. The
# handshake keeps the bound it has in functional mode: one core period, with
# no hold check across.
set request_capture [get_pins {u_access.u_request_sync.first_stage*/D u_access.access_*/D}]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks pclk] -to $request_capture
set_false_path -hold -from [get_clocks pclk] -to $request_capture
set response_capture [get_pins {u_apb.u_acknowledge_sync.first_stage*/D u_apb.u_core_ready_sync.first_stage*/D u_apb.apb_rdata*/D}]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk] -to $response_capture
set_false_path -hold -from [get_clocks clk] -to $response_capture
