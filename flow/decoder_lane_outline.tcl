# decoder_lane outline: the core fixed at RTL freeze, with the utilization
# that the cells give after the scan swap

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $master] ne ""} {
        set master [scan_twin $master]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rows $core_rows
set sites $core_sites
set width [expr {$sites * $site_width + 2 * [lindex $core_margin 0]}]
set height [expr {$rows * $row_height + 2 * [lindex $core_margin 1]}]
set core_area [expr {$sites * $site_width * $rows * $row_height}]
puts [format "outline: cells %.0f um2 after the scan swap, core %.2f x %.2f um, %.1f%% full after growth of %.2f" \
          $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
          [expr {100 * $cell_area * $growth_after_placement / $core_area}] $growth_after_placement]
