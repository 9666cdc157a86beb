# decoder_lane spare groups, one at the middle of each quadrant of the core

proc spare_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set groups {}
    foreach quadrant {q0 q1 q2 q3} fx {0.25 0.75 0.25 0.75} fy {0.25 0.25 0.75 0.75} {
        lappend groups $quadrant [expr {$x0 + $fx * $width}] [expr {$y0 + $fy * $height}]
    }
    return $groups
}

source flow/spares.tcl
