# decoder_lane, functional mode

# Clock
create_clock -name clk -period 6.25 [get_ports clk]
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

# Hub and bin interfaces
# The split follows what each side holds (integration notes, "Partition
# budgets"). The top holds a station register at the lane's inner corner,
# up to 500 um of buffered wire, two gates of its accept logic and 0.3 ns of
# clock skew, about 1.5 ns. The lane holds its port registers, the input and
# output buffers and the accept and enable logic behind its valid and ready
# inputs, 2.4 ns at most. The outside gets 3.2 ns, 1.7 ns over what the top
# holds. At 6.25 ns the lane keeps 6.25 - 0.2 - 3.2 = 2.85 ns, 0.45 ns over
# its 2.4 ns. The minimum is the fast clock-to-output with no wire.
set hub_inputs [get_ports {wr_ready blk_valid blk_context* blk_half blk_sf* blk_rate* blk_header
                           blk_state* rd_ready rd_data_valid rd_data* done_ready pkt_ready}]
set hub_outputs [get_ports {wr_valid wr_data* blk_ready rd_valid rd_bank* rd_row* done_valid done_block
                            done_context* done_half done_state* pkt_valid pkt_data* pkt_context* pkt_word
                            pkt_last pkt_crc_ok pkt_block_end}]
set bin_inputs [get_ports {bin_valid bin_magnitude* bin_first bin_sf* bin_header}]
set_input_delay {*}$outside -max 3.2 [concat $hub_inputs $bin_inputs]
set_input_delay {*}$outside -min 0.10 [concat $hub_inputs $bin_inputs]
set_output_delay {*}$outside -max 3.2 [concat $hub_outputs [get_ports bin_ready]]
set_output_delay {*}$outside -min 0.0 [concat $hub_outputs [get_ports bin_ready]]

# Reset
# rst_n leaves one station register of the top and fans out to every
# register of the lane, so the lane keeps the larger share.
set_input_delay {*}$outside -max 2.86 [get_ports rst_n]
set_input_delay {*}$outside -min 0.10 [get_ports rst_n]

# Scan interface
# The chain ends are timed in both modes at 3.571 ns, half the period of
# the 140 MHz grade, kept as an absolute budget in the 160 MHz grade like
# the other port budgets. The top's scan ports take a fifth of the period
# in this mode (1.25 ns), which leaves the top 2.3 ns for its buffers to
# the lane pins.
set_input_delay {*}$outside -max 3.571 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.036 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.571 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
