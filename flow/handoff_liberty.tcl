# Timing model of the final top at the one corner of the session: the top's
# netlist linked with the lanes' own, each with its parasitics, so that the
# arcs run through the lanes' paths. The constraints have no driving cell on
# the ports, which the model would otherwise count into every arc.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(POOL_NETLIST)
link_design $::env(DESIGN)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics, each lane's under its instance
read_spef $::env(POOL_SPEF)
set lanes [get_cells -filter "ref_name == decoder_lane" *]
if {[llength $lanes] != 4} {
    error "liberty: [llength $lanes] lanes found, not 4"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
report_parasitic_annotation

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(LIBERTY)
