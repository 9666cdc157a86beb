# Final stage: fill, final database, reports on extracted wires

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 5_route

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final

# Checks
check_constraints
check_supplies
report_to 6_final_antenna.rpt {
    check_antennas
}

# Timing on extracted wires, both corners
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
report_to 6_final_timing.rpt {
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3
}
report_to 6_final_summary.rpt {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_clock_skew -digits 3
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
