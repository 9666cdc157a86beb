# Final stage of the top: fill, final database, reports on extracted wires

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 5_route

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final

# Checks
# The register port reads only the low byte of reg_write_data, so the upper
# bits are inputs without loads. The router's timer lists such ports as
# unconstrained endpoints once their delays refer to a clock pin, which the
# sign-off's timer does not, so they are left out here and every other gap
# still fails.
set unloaded_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        lappend unloaded_inputs [$bterm getName]
    }
}
with_output_to_variable setup_gaps {check_setup -verbose}
set gaps {}
foreach line [split $setup_gaps \n] {
    set name [string trim $line]
    if {[string match "Warning: There are *" $line] || $name eq "" || $name in $unloaded_inputs} {
        continue
    }
    lappend gaps $name
}
puts "constraints: [llength $unloaded_inputs] inputs without loads, [llength $gaps] other gaps"
if {[llength $gaps]} {
    error "constraints: check_setup found gaps: [lrange $gaps 0 9]"
}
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
