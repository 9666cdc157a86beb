# decoder_pool macro placement
# Lanes at the corners, mirrored so that each inner corner faces the hub.
# Banks turned by 90 degrees in face-to-face pairs around a vertical pin
# channel, banks 0 to 3 in the north row and 4 to 7 in the south row. The
# context table is turned as well and stands in the column between the
# north pairs.

# Lanes
set lanes [instances_of $lane_master]
place_macro -macro_name [lindex $lanes 0] -location [list 0 [expr {$height - $lane_height}]] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 1] -location [list 0 0] -orientation MX -exact
place_macro -macro_name [lindex $lanes 2] -location [list [expr {$width - $lane_width}] [expr {$height - $lane_height}]] \
    -orientation MY -exact
place_macro -macro_name [lindex $lanes 3] -location [list [expr {$width - $lane_width}] 0] -orientation R180 -exact

# Banks
# The pins lie on one long edge: turned by R90 they face east, by R270 west.
# The south row is mirrored so that the same end of each bank faces the band.
set banks [instances_of $bank_master]
set west_pair [expr {$lane_width + $lane_gap}]
set east_pair [expr {$width - $lane_width - $lane_gap - $pair_width}]
set north [expr {$height - $bank_length}]
foreach bank $banks pair_x [list $west_pair $west_pair $east_pair $east_pair $west_pair $west_pair $east_pair $east_pair] \
        side {west east west east west east west east} row {north north north north south south south south} {
    set x [expr {$side eq "west" ? $pair_x : $pair_x + $bank_depth + $bank_channel}]
    set y [expr {$row eq "north" ? $north : 0}]
    if {$row eq "north"} {
        set orient [expr {$side eq "west" ? "R90" : "R270"}]
    } else {
        set orient [expr {$side eq "west" ? "MYR90" : "MXR90"}]
    }
    place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
}

# Context table
# Lying in the hub band, the table took the height that the crossbar's
# wires need where they enter the pin channels. Turned, it stands against
# the west pair in the north part of the column, its pins facing east into
# the rest of the column.
lassign [master_size $table_master] table_width table_height
set table [instances_of $table_master]
place_macro -macro_name $table -location [list [expr {$west_pair + $pair_width + 2 * $macro_halo}] \
    [expr {$north + $macro_halo}]] -orientation R90 -exact

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every bank's signal pins must face its channel
foreach bank $banks {
    set inst [[ord::get_db_block] findInst $bank]
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lassign [$iterm getAvgXY] found x y
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    set facing [expr {$sum / $count > $center ? "east" : "west"}]
    set channel [expr {[lsearch $banks $bank] % 2 == 0 ? "east" : "west"}]
    if {$facing ne $channel} {
        error "macros: $bank faces $facing, away from its channel"
    }
}
