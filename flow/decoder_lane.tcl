# decoder_lane layout settings

# Floorplan
# The core was sized at RTL freeze so that the cells after the tree and
# repair fill 62% of it: 155 rows of 1,221 sites, 586.08 x 585.90 um, in a
# die of 588.96 x 593.46 um. Port buffers, the tree and repair added 5.9%
# to the lane then (199,546 to 211,252 um2), well under the 15 to 20% usual
# on this kit, because synthesis already meets the clock with a margin. The
# outline stays fixed since. The block schedule of release 1.1 added about
# 1,400 um2 of logic to it, which synthesis at max effort and the smaller
# leaf buffers of the tree take back.
set core_rows 155
set core_sites 1221
set target_utilization 0.62
set growth_after_placement 1.06
# One row and three sites of margin keep the rows on the die grid
set core_margin {1.44 3.78}
set outline_script flow/decoder_lane_outline.tcl
set pin_plan flow/decoder_lane_pins.tcl

# Routing layers
set signal_layers Metal1-Metal4
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Power grid
set grid_script flow/decoder_lane_grid.tcl

# Scan
set scan_chains 4
set scan_plan flow/decoder_lane_scan.tcl
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
set placement_density 0.70
set dont_use_cells {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Spare cells
# About 1% of the cells as spare gates, four groups of 25 gates, one in each quadrant
set spare_plan flow/decoder_lane_spares.tcl
set spare_mix {nand2 sg13g2_nand2_1 6 nor2 sg13g2_nor2_1 6 inv sg13g2_inv_1 6 mux2 sg13g2_mux2_1 4 flop sg13g2_sdfrbp_1 3}
set spare_tie_cell sg13g2_tielo
set spare_clock_port clk
set spare_clock_pins {CLK}
set spare_pitch 6.0

# Floorplan checks
set pin_edges {east south}
set corner_reach 300.0
set corner_free_ports {bin_*}
set grid_layers {Metal1 Metal4 Metal5}
set utilization_tolerance 0.03

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so no leaf cluster may be
# larger. The tree builder finds its own buffer distance on this kit. Left
# to choose, it drove most clusters with a four-fold buffer (211 of them in
# lane-r4); the two-fold one drives eight clock pins within the slew limit
# and takes 1,560 um2 less.
set cts_cluster_size 8
set cts_leaf_buffer sg13g2_buf_2
set cts_max_skew 0.10

# Timing repair after the tree
set hold_margin 0.05
# Area recovery after the repair sizes down cells and takes out buffers
# while every path keeps 0.2 ns of setup slack on the placement's wires,
# which read slower than the routed and extracted lane
set area_recovery_setup_margin 0.2

# Global and detailed route
set routing_adjustment 0.30
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
# Plain fill only: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Budget views for the top's flow
# The top's flow holds its side of each lane port to its share less 0.1 ns,
# so that detailed routing and extraction leave the share whole.
set budget_view_margin 0.1
