# decoder_pool, functional mode

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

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

# Asynchronous resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer, so only a bound on the assertion path is kept.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Each reset is referred to its own clock at the edge, so that it counts as
# constrained; the bound above is what times it.
set_input_delay {*}$outside_clk 0.0 [get_ports rst_n]
set_input_delay {*}$outside_reg_clk 0.0 [get_ports reg_rst_n]
# The synchronizers take a release at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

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
# Chains 0 to 18 shift on clk and chain 19 on reg_clk. In functional mode
# scan_en is low and the chain ends carry no data, so the ports are timed at
# a fifth of the period. The rest is the room that the lanes' scan budget
# leaves for the buffers between these ports and the lane pins, which cross
# up to 2 mm of the die (integration notes, "Partition budgets"). The
# minimum is the 0.2 ns of the other inputs and of shift mode: flat timing
# counts it from the mean arrival over the lanes' registers too, which lies
# about 0.1 ns before the top's own.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                            scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside_clk -max 1.25 $clk_scan_in
set_input_delay {*}$outside_clk -min 0.2 $clk_scan_in
set_output_delay {*}$outside_clk -max 1.25 $clk_scan_out
set_output_delay {*}$outside_clk -min 0.0 $clk_scan_out
set_input_delay {*}$outside_reg_clk -max 20.0 [get_ports {scan_in[19]}]
set_input_delay {*}$outside_reg_clk -min 0.2 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_reg_clk -max 20.0 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_reg_clk -min 0.0 [get_ports {scan_out[19]}]
