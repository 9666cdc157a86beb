# decoder_pool pin plan
# The bin streams enter on the west edge between the west lanes, bin0 and
# bin1 next to their own lanes and the east lanes' streams nearer the middle,
# where they cross the hub band. clk sits at the middle of the west edge with
# reset, test and the clk scan chains beside it. Output and register ports
# leave on the east edge, beside the output merge and the register port.

set middle [expr {$height / 2}]
set pitch 0.84

# West edge
place_row [ports_of clk] west $middle 0 $pin_layer_horizontal
set scan_clk_in [lrange [ports_of scan_in] 0 18]
set scan_clk_out [lrange [ports_of scan_out] 0 18]
place_row [concat [ports_of {rst_n scan_en test_mode}] $scan_clk_in] west [expr {$middle + 2.0}] $pitch $pin_layer_horizontal
place_row $scan_clk_out west [expr {$middle - 2.0}] -$pitch $pin_layer_horizontal

set bin_ports {valid ready first context sf rate header magnitude}
set y [expr {$height - $lane_height - 10.0}]
set y [place_row [ports_of [lmap port $bin_ports {string cat bin0_ $port}]] west $y -$pitch $pin_layer_horizontal]
place_row [ports_of [lmap port $bin_ports {string cat bin2_ $port}]] west [expr {$y - 10.0}] -$pitch $pin_layer_horizontal
set y [expr {$lane_height + 10.0}]
set y [place_row [ports_of [lmap port $bin_ports {string cat bin1_ $port}]] west $y $pitch $pin_layer_horizontal]
place_row [ports_of [lmap port $bin_ports {string cat bin3_ $port}]] west [expr {$y + 10.0}] $pitch $pin_layer_horizontal

# East edge
place_row [ports_of {out_valid out_ready out_last out_crc_ok out_context out_data}] east [expr {$middle + 2.0}] \
    $pitch $pin_layer_horizontal
place_row [concat [ports_of {reg_clk reg_rst_n reg_req reg_write reg_ack reg_address reg_write_data reg_read_data}] \
               [lindex [ports_of scan_in] 19] [lindex [ports_of scan_out] 19]] \
    east [expr {$middle - 2.0}] -$pitch $pin_layer_horizontal

check_pins_placed
