# Clock tree stage: tree, port budgets against it, timing repair, detailed placement

source flow/libraries.tcl
open_stage 3_place

estimate_parasitics -placement
set leaf_options {}
if {[info exists cts_leaf_buffer]} {
    lappend leaf_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$leaf_options

# Port budgets count from the mean arrival at the registers, which the tree
# has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at the slow corner, then hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Area recovery: cells on paths with slack to spare are sized down and
# buffers taken out, keeping the setup margin that the design sets; hold is
# repaired again after it
if {[info exists area_recovery_setup_margin]} {
    repair_timing -recover_power 100 -setup_margin $area_recovery_setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_cts

# Reports
estimate_parasitics -placement
report_to 4_cts_timing.rpt {
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3
}
report_to 4_cts_summary.rpt {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_clock_skew -digits 3
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
