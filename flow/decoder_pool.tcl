# decoder_pool layout settings

# Floorplan
# The die is built up from the measured lane and the banks: a north and a
# south row of banks turned by 90 degrees with the hub band between them,
# and a lane at each corner.
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lane_master decoder_lane
set bank_channel 140.0
set lane_gap 20.0
set pair_gap 40.0
set hub_band 320.0
set aspect_limits {1.2 1.4}
set macro_halo 10.0
set core_margin {0.0 0.0}
set outline_script flow/decoder_pool_outline.tcl
set macro_plan flow/decoder_pool_macros.tcl
set pin_plan flow/decoder_pool_pins.tcl

# Routing layers
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3

# Power grid
set grid_script flow/decoder_pool_grid.tcl

# Scan
# Chains 0 to 15 run through the lanes, 16 to 18 through the top's clk
# registers and 19 through its reg_clk registers.
set scan_chains 20
set scan_plan flow/decoder_pool_scan.tcl
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# First stages of the synchronizers: sync_two_flop's first_stage and the
# reset synchronizer's release_stages[0]
set scan_not_last {*first_stage* {*release_stages*\[0*}}

# Placement
set placement_density 0.65
set dont_use_cells {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Spare cells
# About 1% of the cells as spare gates, fourteen groups of 25 gates
set spare_plan flow/decoder_pool_spares.tcl
set spare_mix {nand2 sg13g2_nand2_1 6 nor2 sg13g2_nor2_1 6 inv sg13g2_inv_1 6 mux2 sg13g2_mux2_1 4 flop sg13g2_sdfrbp_1 3}
set spare_tie_cell sg13g2_tielo
set spare_clock_port clk
set spare_clock_pins {CLK}
set spare_pitch 6.0

# Floorplan checks
set pin_edges {west east}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set empty_channel_limit 40.0
set macro_orientations {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180
    u_bank0.u_sram R90 u_bank1.u_sram R270 u_bank2.u_sram R90 u_bank3.u_sram R270
    u_bank4.u_sram MYR90 u_bank5.u_sram MXR90 u_bank6.u_sram MYR90 u_bank7.u_sram MXR90
    u_context_ram.u_sram R90}

# Clock tree
# The tree is balanced against the lanes' own insertion delay, which their
# timing views give as max_clock_tree_path on the clk pin. It is built
# from buffers alone, so that the SRAM clock pins can be moved to any
# earlier net of the tree without changing their edge.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The SRAM inputs need about 1.0 ns of hold at the slow corner while their
# setup is negative, so their clock pins are taken 0.5 ns earlier than the
# mean of the clk registers, and the data-out paths gain as much.
set sram_clock_pins {*u_sram/A_CLK *u_sram/B_CLK}
set sram_clock_advance 0.5
set sram_clock_buffer sg13g2_buf_8
set sram_clock_branch_buffer sg13g2_buf_16
set sram_clock_delay_buffer sg13g2_buf_2
set sram_clock_tolerance 0.1
# Each lane's clk pin is delayed until the lane's registers, at the clk pin's
# arrival plus the lane's insertion under the constraints' late cell derate,
# are within 0.05 ns of the mean of the top's registers
set late_cell_derate 1.05
set lane_clock_delay_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set lane_clock_tolerance 0.05
set lane_clock_buffer_limit 8

# Timing repair after the tree
# Hold into the SRAMs needs a margin of 0.1 ns, where the lane does with 0.05.
# Flat timing across both levels reads the block manager's deep paths about
# 0.2 ns later than the top's own timing does, so setup is repaired to a
# margin of 0.25 ns.
set hold_margin 0.1
set setup_margin 0.25

# Timing repair in the ECO stage, on the extracted routed wires, keeps the
# margins that the sign-off's own extraction may take back
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Global and detailed route
# Signals stay on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the
# grid alone. The banks block Metal1 to Metal4, so Metal5 is the only
# signal layer over them.
set routing_adjustment 0.30
set antenna_cell sg13g2_antennanp
# The antenna repair at global route aims 30% under the limit, since the
# detailed routes run longer than the global ones foresee.
set antenna_margin 30

# Fill
# Plain fill only: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
