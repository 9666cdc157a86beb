# ECO on the routed top: slew and timing repair on the extracted wires, and an
# antenna diode beside each gate pin that the open antenna check finds over
# the ratio. The router's own check passed these nets, so its repair can not
# find them.

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 6_final

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set handle [open $::env(ANTENNA_PINS) r]
set pins [split [string trim [read $handle]] \n]
close $handle

# Nets named in a router marker report. The router writes the report only
# when markers are left, so an empty or missing one is a clean route.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report r]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type} $text]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend names [string range $source 4 end]
            }
        }
    }
    if {[string trim $text] ne "" && ($markers == 0 || [llength $names] == 0)} {
        error "eco: $report is not empty, but no marker or net in it could be read"
    }
    return [lsort -unique $names]
}

remove_fillers
global_route -start_incremental

# Timing repair on the routed wires
# The route stage repairs on global-route estimates, and detailed routing
# moves the tree's arrivals and the wire loads after it. The stage extracts
# the routed wires at both corners and repairs what is left, with the old
# cells locked so that only new and resized cells move.
set_kit_cut_resistances
extract_parasitics -ext_model_file $::env(KIT_RCX)
set spef_base $::env(RESULTS)/eco_parasitics
write_spef ${spef_base}_typical.spef
write_corner_spefs ${spef_base}_typical.spef ${spef_base}_slow.spef ${spef_base}_fast.spef
read_spef -corner slow ${spef_base}_slow.spef
read_spef -corner fast ${spef_base}_fast.spef

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# Slew and load limits on the routed wires first: in pool-r10 five gate
# inputs on long routed nets came out over the slow corner's slew limit,
# which the global-route estimates had kept under it.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of new and resized cells lose their wires, so that the router joins
# the cells' pins afresh
set touched 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: [llength $changed] cells added or resized, $touched wires cleared for timing"

# Nets at the route stage's markers
# The router can leave a spacing marker that it does not untangle in place.
# In pool-r10 it was a tie cell placed 10 um from a bank's pin edge, whose
# wire ran in on Metal1 between two address pins. A tie cell on such a net
# moves 10 um further from its load, since its wire carries no timing, and
# every net at a marker loses its wire so that the router joins it afresh.
set marker_names [marker_nets $::env(RESULTS)/reports/5_route_drc.rpt]
set tie_step [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name $marker_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set tie ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        } else {
            set load $iterm
        }
    }
    if {$tie ne "" && $load ne ""} {
        lassign [$load getAvgXY] found load_x load_y
        set box [$tie getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $load_x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $load_y}]
        set length [expr {max(hypot($dx, $dy), 1.0)}]
        lassign [$tie getLocation] x y
        $tie setLocation [expr {round($x + $tie_step * $dx / $length)}] [expr {round($y + $tie_step * $dy / $length)}]
        puts "eco: tie cell [$tie getName] moved from $x $y"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $marker_names] wires cleared at the route stage's markers: $marker_names"

# Diodes
set count 0
foreach pin $pins {
    if {$pin eq ""} {
        continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set instance [odb::dbInst_create $block $diode "eco_antenna_$count"]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    [$instance findITerm A] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: diode eco_antenna_$count on [$net getName] beside $pin"
    incr count
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(RESULTS)/reports/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set marker_names [marker_nets $::env(RESULTS)/reports/7_eco_drc.rpt]
puts "eco: nets at router markers left: [llength $marker_names]"
if {[llength $marker_names] > 0} {
    error "eco: detailed route left markers on $marker_names, see $::env(RESULTS)/reports/7_eco_drc.rpt"
}

# Gaps at the pins
# The sign-off's routing check reads the routes in windows, each with every
# shape that reaches into it, so a window edge can keep a wire and a pin
# rectangle but drop the patch that fills the gap between them. The check
# then reports a slot that the merged metal does not have: in pool-r10 a
# 10 nm gap under pin A1 of an a22oi_1 reached on the Metal1 track 0.09 um
# below the pin's upper rectangle. So every gap under the spacing between
# shapes of one net on the pin layer gets one rectangle over the gap and
# both its sides, and every patch one rectangle of at least the minimum
# width around it, each only where the net's own metal already covers it.
# The metal stays as it was.
proc box_covered {box boxes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        foreach x [list $ox0 $ox1] {
            if {$x > $x0 && $x < $x1} { lappend xs $x }
        }
        foreach y [list $oy0 $oy1] {
            if {$y > $y0 && $y < $y1} { lappend ys $y }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set inside 0
            foreach other $boxes {
                lassign $other ox0 oy0 ox1 oy1
                if {2 * $ox0 < $xa + $xb && $xa + $xb < 2 * $ox1 && 2 * $oy0 < $ya + $yb && $ya + $yb < 2 * $oy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc box_within {box boxes margin} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 <= $x1 + $margin && $x0 - $margin <= $ox1 && $oy0 <= $y1 + $margin && $y0 - $margin <= $oy1} {
            lappend found $other
        }
    }
    return $found
}

proc box_held {box boxes width} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1 && min($ox1 - $ox0, $oy1 - $oy0) >= $width} {
            return 1
        }
    }
    return 0
}

# Rectangles that close the gaps and hold the patches of one net's shapes
proc gap_rectangles {route patches pins spacing width} {
    set found {}
    for {set round 0} {$round < 3} {incr round} {
        set routed [concat $route $found]
        set shapes [concat $routed $pins]
        set added {}
        foreach a $routed {
            lassign $a ax0 ay0 ax1 ay1
            foreach b [box_within $a $shapes $spacing] {
                if {$b eq $a} continue
                lassign $b bx0 by0 bx1 by1
                set x0 [expr {max($ax0, $bx0)}]
                set x1 [expr {min($ax1, $bx1)}]
                set y0 [expr {max($ay0, $by0)}]
                set y1 [expr {min($ay1, $by1)}]
                if {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 < $spacing} {
                    set gap [list $x0 $y1 $x1 $y0]
                    set rectangle [list $x0 [expr {min($ay0, $by0)}] $x1 [expr {max($ay1, $by1)}]]
                } elseif {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 < $spacing} {
                    set gap [list $x1 $y0 $x0 $y1]
                    set rectangle [list [expr {min($ax0, $bx0)}] $y0 [expr {max($ax1, $bx1)}] $y1]
                } else {
                    continue
                }
                lassign $rectangle rx0 ry0 rx1 ry1
                if {min($rx1 - $rx0, $ry1 - $ry0) < $width || [box_held $gap [concat $shapes $added] 0]} continue
                if {[box_covered $rectangle [box_within $rectangle $shapes 0]] && $rectangle ni $added} {
                    lappend added $rectangle
                }
            }
        }
        foreach patch $patches {
            if {[box_held $patch [concat $shapes $added] $width]} continue
            lassign $patch px0 py0 px1 py1
            set best {}
            foreach other [box_within $patch $shapes 0] {
                lassign $other ox0 oy0 ox1 oy1
                set rectangle [list [expr {min($px0, $ox0)}] [expr {min($py0, $oy0)}] [expr {max($px1, $ox1)}] [expr {max($py1, $oy1)}]]
                lassign $rectangle rx0 ry0 rx1 ry1
                set area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
                if {min($rx1 - $rx0, $ry1 - $ry0) >= $width && ($best eq "" || $area < [lindex $best 0])
                    && [box_covered $rectangle [box_within $rectangle $shapes 0]]} {
                    set best [list $area $rectangle]
                }
            }
            if {$best ne "" && [lindex $best 1] ni $added} {
                lappend added [lindex $best 1]
            }
        }
        if {![llength $added]} break
        lappend found {*}$added
    }
    return $found
}

# Gaps of one layer, over every signal net's wire
proc cover_same_net_gaps {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set width [$layer getWidth]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set gap_count 0
    set gap_nets 0
    set unread_nets 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        # Shapes of the wire on the layer: segments, via enclosures and patches
        set route {}
        set patches {}
        set point {}
        set readable 1
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH} {
                set point {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y extension
                if {$extension eq ""} {
                    set extension $half_width
                }
                if {[llength $point] && [[$decoder getLayer] getName] eq $layer_name} {
                    lassign $point px py pe
                    lappend route [list [expr {min($px - $pe, $x - $extension)}] [expr {min($py - $pe, $y - $extension)}] \
                        [expr {max($px + $pe, $x + $extension)}] [expr {max($py + $pe, $y + $extension)}]]
                }
                set point [list $x $y $extension]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $point x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend route [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                set point [list $x $y $half_width]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                if {[[$decoder getLayer] getName] eq $layer_name} {
                    lassign $point x y
                    lassign [$decoder getRect] dx0 dy0 dx1 dy1
                    set patch [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                    lappend route $patch
                    lappend patches $patch
                }
            } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set readable 0
                break
            }
        }
        if {![llength $route]} continue
        if {!$readable} {
            incr unread_nets
            continue
        }
        # Pin shapes near the wire
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            set cell [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            if {![llength [box_within $cell $route $spacing]]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer rect
                if {[$pin_layer getName] eq $layer_name} {
                    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        set rectangles [gap_rectangles $route $patches $pins $spacing $width]
        if {[llength $rectangles]} {
            $encoder append $wire
            foreach rectangle $rectangles {
                lassign $rectangle x0 y0 x1 y1
                $encoder newPath $layer ROUTED
                $encoder addPoint $x0 $y0
                $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            }
            $encoder end
            incr gap_count [llength $rectangles]
            incr gap_nets
        }
    }
    if {$unread_nets} {
        error "eco: $unread_nets nets with wires that the gap search can not read on $layer_name"
    }
    puts "eco: $gap_count rectangles over gaps and patches on $layer_name in $gap_nets nets"
}

# The pin layer, and Metal2 above it, where the router's patches and via
# enclosures can leave the same gaps
cover_same_net_gaps $bottom_layer
cover_same_net_gaps Metal2

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 7_eco

check_supplies
