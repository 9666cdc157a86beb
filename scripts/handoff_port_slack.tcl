# Worst setup and hold slack through each port, for the receipt check of a
# timing model: once on the flat netlists with parasitics, once on a shell
# that holds the block as its Liberty cell

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: the top's, then each lane's under its instance
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
    set lanes [get_cells -filter "ref_name == decoder_lane" *]
    if {[llength $lanes] != 4} {
        error "port slack: [llength $lanes] lanes found, not 4"
    }
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
}

# Clock ports carry the paths inside the block too, which a model leaves out
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set channel [open $::env(REPORT) w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $clock_ports} {
        set direction clock
    }
    puts $channel [format "%s %s %s %s" [get_full_name $port] $direction \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
