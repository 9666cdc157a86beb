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

# Cells moved by hand
# The sign-off's routing check, which reads the routes back from DEF,
# found a Metal1 notch in pool-r10 where net3434 enters pin A1 of _45103_
# beside its own access patches. The router's check and the kit's deck pass
# it. Moved 5.76 um east, to the first free site there, the cell gets other
# access points. Each entry is an instance and its offset in um, and its
# nets lose their wires.
set hand_moves {{_45103_ 5.76 0.0}}
foreach move $hand_moves {
    lassign $move name dx dy
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * [$block getDbUnitsPerMicron])}] \
        [expr {$y + round($dy * [$block getDbUnitsPerMicron])}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $name moved from $x $y"
}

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

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 7_eco

check_supplies
