# Timing view of the final lane for the top, at the one corner of the session,
# with the parasitics of that corner
# The constraints have no driving cell on the ports, which the timing model
# would otherwise count into every arc from the clock port.

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 6_final

# Parasitics of this corner from the lane's extraction stage
read_spef $::env(SPEF)

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS)/views/$::env(DESIGN)_$corner.lib

# Budget figures for the top's implementation
# Each lane port's arc as the lane's budget gives it, counted from the clk
# pin: the lane's share of the period plus the mean clock arrival at its
# registers at this corner, and the margin that the top's flow keeps for
# setup. The top's flow reads a view with these arcs, so that its side of
# every port path is held to its own share.
source flow/lane_budgets.tcl
read_lane_budgets $::env(BUDGET_SDC)
lassign [mean_register_arrival ""] insertion registers
set period $::lane_period
set setup_uncertainty $::lane_uncertainty(setup)
set hold_uncertainty $::lane_uncertainty(hold)

set figures [open $::env(RESULTS)/views/$::env(DESIGN)_${corner}_budget.csv w]
puts $figures "# insertion_ns [format %.4f $insertion] registers $registers period_ns $period margin_ns $budget_view_margin"
puts $figures "port,direction,late_ns,early_ns"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set outside_max [lane_budget $command $name max]
    set outside_min [lane_budget $command $name min]
    # Test controls held by case analysis have no delay and no arc; the
    # budget view refuses an arc that has no figure
    if {$outside_max eq "" || $outside_min eq ""} {
        puts "budget view: $name has no port delay, no figure"
        continue
    }
    if {$direction eq "input"} {
        # Setup and hold of the pin against the clk pin's edge
        set late [expr {$period - $insertion - $outside_max - $setup_uncertainty + $budget_view_margin}]
        set early [expr {$insertion + $outside_min - $hold_uncertainty}]
    } else {
        # Latest and earliest change of the pin after the clk pin's edge
        set late [expr {$insertion + $period - $setup_uncertainty - $outside_max + $budget_view_margin}]
        set early [expr {$insertion + $hold_uncertainty - $outside_min}]
    }
    puts $figures [format "%s,%s,%.4f,%.4f" $name $direction $late $early]
}
close $figures
puts [format "budget view: mean clock arrival %.3f ns over %d registers" $insertion $registers]
