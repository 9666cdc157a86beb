# decoder_pool outline from the measured lane and the banks turned by 90
# degrees: two bank pairs between the lanes in each row, the hub band
# between the rows

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no view of $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size $lane_master] lane_width lane_height
lassign [master_size $bank_master] bank_length bank_depth
set pair_width [expr {2 * $bank_depth + $bank_channel}]

set height [expr {2 * $bank_length + $hub_band}]
set width [expr {2 * $lane_width + 2 * $lane_gap + 2 * $pair_width + $pair_gap}]

# Rows first, then the width, so that rounding never takes the aspect below
# its limit; extra width widens the gap between the pairs
set height [expr {ceil(($height - 2 * [lindex $core_margin 1]) / $row_height) * $row_height + 2 * [lindex $core_margin 1]}]
lassign $aspect_limits least most
if {$width < $least * $height} {
    set width [expr {$least * $height}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
if {$width > $most * $height} {
    error "outline: aspect [expr {$width / $height}] over $most"
}
if {2 * $lane_height > $height} {
    error "outline: the lanes meet between the rows"
}
puts [format "outline: die %.2f x %.2f um, aspect %.3f, lane %.2f x %.2f um" $width $height [expr {$width / $height}] $lane_width $lane_height]
