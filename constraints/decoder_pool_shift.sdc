# decoder_pool, scan shift

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift: every scan flip-flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Shift: clock gates are held open and the reset synchronizers pass
# the reset pin, so shift data never resets the design.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_reg_clk [at_mean_arrival reg_clk]

# Register port crossing
# The four-phase handshake holds address and data until the synchronized
# request has been seen, so only a bound on the skew between the held bits
# and the request matters; we keep it under one period of clk in the
# functional mode of the 160 MHz grade (6.25 ns).
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold across the crossing is meaningless with asynchronous clocks; the
# synchronizers take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# Shift: the tester holds both reset pins high, and in test mode the
# synchronizers pass the pins straight through, so no reset edge occurs
# while chains shift and the assertion paths carry no timing in this mode.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Bin streams
set bin_inputs [get_ports {bin*_valid bin*_magnitude* bin*_first bin*_context* bin*_sf* bin*_rate* bin*_header}]
set_input_delay {*}$outside_clk -max 2.9 $bin_inputs
set_input_delay {*}$outside_clk -min 0.2 $bin_inputs
set_output_delay {*}$outside_clk -max 2.9 [get_ports bin*_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports bin*_ready]

# Output stream
set_input_delay {*}$outside_clk -max 3.6 [get_ports out_ready]
set_input_delay {*}$outside_clk -min 0.2 [get_ports out_ready]
set_output_delay {*}$outside_clk -max 3.6 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$outside_clk -min 0.0 [get_ports out_* -filter "direction == output"]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_address* reg_write_data*}]
set reg_outputs [get_ports {reg_ack reg_read_data*}]
set_input_delay {*}$outside_reg_clk -max 20.0 $reg_inputs
set_input_delay {*}$outside_reg_clk -min 0.2 $reg_inputs
set_output_delay {*}$outside_reg_clk -max 20.0 $reg_outputs
set_output_delay {*}$outside_reg_clk -min 0.0 $reg_outputs

# Scan ports
# Chains 0 to 18 shift on clk and chain 19 on reg_clk, each port with half
# the shift period.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                            scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside_clk -max 20.0 $clk_scan_in
set_input_delay {*}$outside_clk -min 0.2 $clk_scan_in
set_output_delay {*}$outside_clk -max 20.0 $clk_scan_out
set_output_delay {*}$outside_clk -min 0.0 $clk_scan_out
set_input_delay {*}$outside_reg_clk -max 20.0 [get_ports {scan_in[19]}]
set_input_delay {*}$outside_reg_clk -min 0.2 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_reg_clk -max 20.0 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_reg_clk -min 0.0 [get_ports {scan_out[19]}]
