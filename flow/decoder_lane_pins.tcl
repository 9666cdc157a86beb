# decoder_lane pin plan
# The lane is drawn as the north-west instance, so its inner corner is the
# south-east one. Every port that talks to the hub is packed around that
# corner, and the bin stream sits on the south edge, which faces the middle
# band. The mirrored instances map this corner onto the hub as well.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east [expr {double([$die xMax]) / $dbu}]
set south [expr {double([$die yMin]) / $dbu}]

# East edge, from the corner northwards: clock, reset and test, then the read
# port, the done port and the block descriptor
set y [expr {$south + 4.0}]
set y [place_row [ports_of {clk rst_n scan_en test_mode scan_in scan_out}] east $y 1.26 $pin_layer_horizontal]
set y [place_row [ports_of {rd_valid rd_ready rd_bank rd_row rd_data_valid rd_data}] east [expr {$y + 2.0}] 0.84 $pin_layer_horizontal]
set y [place_row [ports_of {done_valid done_ready done_block done_context done_half done_state}] east [expr {$y + 2.0}] 0.84 $pin_layer_horizontal]
set y [place_row [ports_of {blk_valid blk_ready blk_context blk_half blk_sf blk_rate blk_header blk_state}] east [expr {$y + 2.0}] 0.84 $pin_layer_horizontal]

# South edge, from the corner westwards: the word write and payload ports,
# then the bin stream
set x [expr {$east - 4.0}]
set x [place_row [ports_of {wr_valid wr_ready wr_data}] south $x -0.96 $pin_layer_vertical]
set x [place_row [ports_of {pkt_valid pkt_ready pkt_data pkt_context pkt_word pkt_last pkt_crc_ok pkt_block_end}] south [expr {$x - 2.0}] -0.96 $pin_layer_vertical]
place_row [ports_of {bin_valid bin_ready bin_first bin_sf bin_header bin_magnitude}] south [expr {$x - 20.0}] -0.96 $pin_layer_vertical

check_pins_placed
