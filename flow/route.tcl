# Routing stage: global route, antenna repair, detailed route

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 4_cts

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

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(RESULTS)/reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

save_stage 5_route

# Checks
report_to 5_route_antenna.rpt {
    check_antennas
}
