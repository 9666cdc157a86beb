# Placement stage: global placement, scan stitching, repair, detailed placement

source flow/libraries.tcl
open_stage 2_power
file mkdir $::env(RESULTS)/reports

global_placement -timing_driven -density $placement_density

# Scan chains by location
source $scan_plan
global_placement -incremental -density $placement_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Spare cells, before the detailed placer legalizes them
source $spare_plan
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place

# Checks
check_constraints
check_macros
check_supplies

# Reports at the slow corner
estimate_parasitics -placement
report_to 3_place_timing.rpt {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
}
report_to 3_place_summary.rpt {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Congestion estimate from a first global route
global_route -allow_congestion -congestion_report_file $::env(RESULTS)/reports/3_place_congestion.rpt \
    -verbose
