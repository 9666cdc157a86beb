# decoder_pool scan chains
# Each lane's four chains leave through scan_out[4l+c]. The top's own
# registers form three clk chains that start and end near the clk pin on
# the west edge, and one reg_clk chain near the register port on the east
# edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Lane chain outputs
set lane_index 0
foreach lane [instances_of $lane_master] {
    set inst [$block findInst $lane]
    for {set chain 0} {$chain < 4} {incr chain} {
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${lane}_scan_out_$chain"]
            $iterm connect $net
        }
        scan_drive_port "$scan_out_port\[[expr {4 * $lane_index + $chain}]\]" $net sg13g2_buf_1
    }
    incr lane_index
}

# Top chains by clock domain
set clk_cells {}
set reg_clk_cells {}
foreach inst [scan_cells] {
    switch [clock_root $inst] {
        clk     { lappend clk_cells $inst }
        reg_clk { lappend reg_clk_cells $inst }
        default { error "scan: [$inst getName] has no clock from a port" }
    }
}
set west_middle [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2}]]
set east_middle [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2}]]
scan_stitch $clk_cells {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} \
    $west_middle $scan_not_last
scan_stitch $reg_clk_cells {scan_in[19]} {scan_out[19]} $east_middle $scan_not_last
