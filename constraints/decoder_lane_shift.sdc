# decoder_lane, scan shift

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift: every scan flip-flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Shift: the block buffer's clock gate is held open so its registers shift.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan interface
# The top's scan ports take half the period, and the buffers between them
# and the lane pins cross up to 2 mm of the top, so the outside gets 60%.
set_input_delay {*}$outside -max 24.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 24.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Hub and bin interfaces
# Outputs still leave registers during shift; they give the outside 40% of
# the period, which leaves either side far more than it needs.
set hub_inputs [get_ports {rst_n wr_ready blk_valid blk_context* blk_half blk_sf* blk_rate* blk_header
                           blk_state* rd_ready rd_data_valid rd_data* done_ready pkt_ready}]
set hub_outputs [get_ports {wr_valid wr_data* blk_ready rd_valid rd_bank* rd_row* done_valid done_block
                            done_context* done_half done_state* pkt_valid pkt_data* pkt_context* pkt_word
                            pkt_last pkt_crc_ok pkt_block_end}]
set bin_inputs [get_ports {bin_valid bin_magnitude* bin_first bin_sf* bin_header}]
set_input_delay {*}$outside -max 16.0 [concat $hub_inputs $bin_inputs]
set_input_delay {*}$outside -min 0.10 [concat $hub_inputs $bin_inputs]
set_output_delay {*}$outside -max 16.0 [concat $hub_outputs [get_ports bin_ready]]
set_output_delay {*}$outside -min 0.0 [concat $hub_outputs [get_ports bin_ready]]
