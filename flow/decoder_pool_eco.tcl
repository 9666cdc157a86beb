# ECO on the routed top: an antenna diode beside each gate pin that the open
# antenna check finds over the ratio. The router's own check passed these
# nets, so its repair can not find them.

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 6_final

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set handle [open $::env(ANTENNA_PINS) r]
set pins [split [string trim [read $handle]] \n]
close $handle

remove_fillers
global_route -start_incremental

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

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 7_eco

check_supplies
