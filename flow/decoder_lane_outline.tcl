# decoder_lane outline: a square core sized from the cells as they will be
# after the scan swap

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $master] ne ""} {
        set master [scan_twin $master]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set side [expr {sqrt($cell_area * $growth_after_placement / $target_utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $site_width))}]
set width [expr {$sites * $site_width + 2 * [lindex $core_margin 0]}]
set height [expr {$rows * $row_height + 2 * [lindex $core_margin 1]}]
puts [format "outline: cells %.0f um2 after the scan swap, core %.2f x %.2f um" \
          $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
