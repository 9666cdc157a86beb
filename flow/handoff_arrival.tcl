# Clock arrivals that the port delays of a mode count from, on the final
# layout at the one corner of the session

source flow/libraries.tcl
read_db $::env(LAYOUT)

# The committed constraints ask the sign-off command's SDC procedure for a reference
# register, which needs the tree and the parasitics in place.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set channel [open $::env(ARRIVALS) w]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[lsearch -exact $reference -reference_pin] < 0} {
        error "arrivals: $name has no reference register, clocks are not propagated"
    }
    set pin [lindex $reference end]
    set mean [mean_clock_arrival $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $channel [format "%s %s %.4f %.4f %.4f" $name [get_full_name $pin] $mean $early $late]
    puts [format "arrivals: %s mean %.4f ns, reference %s early %.4f late %.4f ns" \
        $name $mean [get_full_name $pin] $early $late]
}
close $channel
