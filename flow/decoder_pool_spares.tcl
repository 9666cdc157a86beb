# decoder_pool spare groups, each beside the logic that an ECO would most
# likely touch: the block manager and the crossbar ingress in the hub band,
# the bin stations, the output merge, the register port, and the middle of
# each bank pair's pin channel

# Mean location of the cells whose names match a pattern, in microns
proc cells_center {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        # Names keep the escapes of their brackets
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        error "spares: no cell matches $pattern"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc spare_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set groups {}

    # Hub band
    lassign [cells_center u_block_manager.*] x y
    lappend groups manager_west [expr {$x - 60.0}] $y manager_east [expr {$x + 60.0}] $y
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend groups ingress$lane {*}[cells_center "g_lane\\\[$lane\\\].u_ingress.*"]
    }

    # Bin stations, of lanes 0 and 1 and of lanes 2 and 3
    lassign [cells_center "g_lane\\\[0\\\].u_station.*"] x0 y0
    lassign [cells_center "g_lane\\\[1\\\].u_station.*"] x1 y1
    lappend groups stations_lanes01 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    lassign [cells_center "g_lane\\\[2\\\].u_station.*"] x2 y2
    lassign [cells_center "g_lane\\\[3\\\].u_station.*"] x3 y3
    lappend groups stations_lanes23 [expr {($x2 + $x3) / 2}] [expr {($y2 + $y3) / 2}]

    # Output merge and register port
    lappend groups merge {*}[cells_center u_output_merge.*]
    lappend groups register_port {*}[cells_center u_register_port.*]

    # Bank channels: the gap between the two banks of each pair
    set banks [instances_of $::bank_master]
    foreach {west east} $banks channel {north_west north_east south_west south_east} {
        set west_box [[$block findInst $west] getBBox]
        set east_box [[$block findInst $east] getBBox]
        set x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
        set y [expr {([$west_box yMin] + [$west_box yMax]) / 2.0 / $dbu}]
        lappend groups channel_$channel $x $y
    }
    return $groups
}

source flow/spares.tcl
