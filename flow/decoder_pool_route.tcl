# Routing stage of the top: antenna cells at the lanes, global route, antenna repair, detailed route

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 4_cts

# Antenna cells at the lanes
# The lanes' abstract states no antenna values, so check_antennas passes
# nets across a lane's edge that break the rule in the GDS. Every net into a
# lane gets a diode beside the lane's pin, and every gate that a lane
# drives gets one beside its input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set antenna_count 0

proc add_antenna_cell {iterm} {
    global block antenna_master antenna_count
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set cell [odb::dbInst_create $block $antenna_master lane_antenna_$antenna_count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    incr antenna_count
}

foreach lane [instances_of $lane_master] {
    foreach iterm [[$block findInst $lane] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_antenna_cell $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_antenna_cell $load
                }
            }
        }
    }
}
puts "antenna cells at the lanes: $antenna_count"
global_connect
detailed_placement
check_placement -verbose

# Global route
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(RESULTS)/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_to 5_global_route_summary.rpt {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair on the global routes
# The routes show long wires that placement did not, such as SRAM outputs
# over their capacitance limit, and hold moves by the wire delay.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/reports/5_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_to 5_global_route_repaired.rpt {
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(RESULTS)/reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Antennas on the detailed routes
# The global routes foresee only some of the antenna faults that the
# detailed routes make, so the repair runs once more on the routed wires
# and the router joins the new diodes.
if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement -verbose
    global_connect
    detailed_route -output_drc $::env(RESULTS)/reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}

save_stage 5_route

# Checks
report_to 5_route_antenna.rpt {
    check_antennas
}
