# decoder_lane, functional mode

# Clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the block buffer's clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hub interface
# Every lane port is registered on both sides, and the top's station registers
# (crossbar ingress, read return, block manager ports, output merge input) sit
# at the lane's inner corner. Their clock-to-output (0.45 ns slow) and about
# 150 um of wire with one buffer take about 1.0 ns. We leave the outside 40% of
# the period (2.86 ns) each way, which keeps 4.1 ns from a pin to any register
# of an 870 um lane and margin for the top's tree. The minimum is the fast
# clock-to-output with no wire.
set hub_inputs [get_ports {rst_n wr_ready blk_valid blk_context* blk_half blk_sf* blk_rate* blk_header
                           blk_state* rd_ready rd_data_valid rd_data* done_ready pkt_ready}]
set hub_outputs [get_ports {wr_valid wr_data* blk_ready rd_valid rd_bank* rd_row* done_valid done_block
                            done_context* done_half done_state* pkt_valid pkt_data* pkt_context* pkt_word
                            pkt_last pkt_crc_ok pkt_block_end}]
set_input_delay {*}$outside -max 2.86 $hub_inputs
set_input_delay {*}$outside -min 0.10 $hub_inputs
set_output_delay {*}$outside -max 2.86 $hub_outputs
set_output_delay {*}$outside -min 0.0 $hub_outputs

# Bin interface
# The bin station (and for the east lanes the extra skid station) sits in the
# middle band beside the lane's bin pins, so the same share holds.
set bin_inputs [get_ports {bin_valid bin_magnitude* bin_first bin_sf* bin_header}]
set_input_delay {*}$outside -max 2.86 $bin_inputs
set_input_delay {*}$outside -min 0.10 $bin_inputs
set_output_delay {*}$outside -max 2.86 [get_ports bin_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bin_ready]

# Scan interface
# The chain ends are timed in both modes, at half the period as in shift.
set_input_delay {*}$outside -max 3.571 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.036 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.571 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
