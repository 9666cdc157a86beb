# Flat timing of the top with each lane's own netlist and parasitics, one corner a session

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(POOL_NETLIST)
link_design decoder_pool

# The port budgets count from the mean arrival at the registers, which now
# include the lanes' own.
set ::clock_tree_built 1
read_sdc constraints/decoder_pool_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Parasitics, each lane's under its instance
read_spef $::env(POOL_SPEF)
set lanes [get_cells -filter "ref_name == decoder_lane" *]
if {[llength $lanes] != 4} {
    error "flat timing: [llength $lanes] lanes found, not 4"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
report_parasitic_annotation

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -path_delay max -through [get_pins u_lane*/*] -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -through [get_pins u_lane*/*] -group_path_count 5 -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
