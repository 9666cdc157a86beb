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

# Worst slack of each clock's own paths, by capturing clock
foreach clock {clk reg_clk} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay]
        if {![llength $paths]} {
            error "flat timing: no $delay path captured by $clock"
        }
        puts [format "clock %s worst slack %s %.3f" $clock $delay [get_property [lindex $paths 0] slack]]
    }
}

# Partition budgets, from the lane's SDC of this mode
source flow/lane_budgets.tcl
read_lane_budgets constraints/decoder_lane_$::env(MODE).sdc
set period $::lane_period
array set uncertainty [array get ::lane_uncertainty]

proc port_group {port} {
    if {[regexp {^(bin|wr|blk|rd|done|pkt)_} $port -> group]} { return $group }
    if {[regexp {^scan_(in|out)\y} $port]} { return scan }
    if {$port eq "rst_n"} { return rst_n }
    return ""
}

set lane_names [lmap lane $lanes { get_full_name $lane }]

# Each side's margin at every pin and edge. An input's top share runs from
# the launching register to the lane pin, and an output's from the pin to
# the capturing register. The lane's side is what the lane's own constraints
# would give it. The crossing wire counts to the top, since the timer puts a
# lane pin at the lane's first load or last driver. Uncertainty is charged to
# the lane's side only, so that the two margins add up to the flat slack.
set budgets [open $::env(BUDGETS) w]
puts $budgets "mode,corner,lane,group,direction,check,flat_ns,flat_pin,top_ns,top_pin,lane_ns,lane_pin,clock_ns,clock_pin_ns"
foreach lane $lane_names {
    lassign [mean_register_arrival $lane] mean registers
    set clock_pin [get_pins $lane/clk]
    set clock_at_pin [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    puts [format "lane %s: %d registers, mean clock arrival %.3f ns, %.3f ns at its clk pin" \
              $lane $registers $mean $clock_at_pin]

    array unset worst
    array unset seen
    set apart 0
    foreach pin [get_pins $lane/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        set group [port_group $port]
        if {$group eq ""} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
        set budget_max [lane_budget $command $port max]
        set budget_min [lane_budget $command $port min]
        if {$budget_max eq "" || $budget_min eq ""} {
            error "flat timing: $port has no port delay in the lane's $::env(MODE) constraints"
        }
        set seen($group,$direction) 1
        foreach edge {rise fall} {
            foreach check {setup hold} side {max min} {
                set arrival [get_property $pin arrival_${side}_$edge]
                set required [get_property $pin required_${side}_$edge]
                set flat [get_property $pin slack_${side}_$edge]
                if {![finite $arrival] || ![finite $required] || ![finite $flat]} continue
                set at [expr {$arrival - $mean}]
                set need [expr {$required - $mean}]
                switch $direction,$check {
                    in,setup  { set top [expr {$budget_max - $at}]; set inside [expr {$need - $budget_max}] }
                    in,hold   { set top [expr {$at - $budget_min}]; set inside [expr {$budget_min - $need}] }
                    out,setup { set inside [expr {$period - $uncertainty(setup) - $budget_max - $at}]
                                set top [expr {$need - ($period - $uncertainty(setup) - $budget_max)}] }
                    out,hold  { set inside [expr {$at + $budget_min - $uncertainty(hold)}]
                                set top [expr {$uncertainty(hold) - $budget_min - $need}] }
                }
                if {abs($flat - $top - $inside) > 0.001} { incr apart }
                set key $group,$direction,$check
                foreach kind {flat top inside} {
                    set value [set $kind]
                    if {![info exists worst($key,$kind)] || $value < [lindex $worst($key,$kind) 0]} {
                        set worst($key,$kind) [list $value $port]
                    }
                }
            }
        }
    }

    # The halves add up to the pin's slack unless paths of several clocks or
    # launch points meet at the pin
    puts "lane $lane: $apart pin edges where the two margins do not add up to the flat slack"

    foreach key [lsort [array names seen]] {
        lassign [split $key ,] group direction
        foreach check {setup hold} {
            set row [list $::env(MODE) $::env(CORNER) $lane $group $direction $check]
            foreach kind {flat top inside} {
                if {[info exists worst($group,$direction,$check,$kind)]} {
                    lassign $worst($group,$direction,$check,$kind) value port
                    lappend row [format %.3f $value] $port
                } else {
                    lappend row none none
                }
            }
            lappend row [format %.3f $mean] [format %.3f $clock_at_pin]
            puts $budgets [join $row ,]
        }
    }
}
close $budgets

# Registers that an ECO changes, by register name: worst setup and hold slack
# at their data pins, for the same table on the released and the ECO layout
if {[info exists ::env(CHANGED_REGISTERS)] && $::env(CHANGED_REGISTERS) ne ""} {
    set handle [open $::env(CHANGED_REGISTERS) r]
    set names [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^#|^$}]
    close $handle
    array unset changed
    foreach name $names {
        set pin [get_pins -quiet "$name/D"]
        if {![llength $pin]} {
            error "flat timing: no data pin for changed register $name"
        }
        regsub {\[\d+\].*$} $name {} register
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay]
            if {![llength $paths]} {
                error "flat timing: no $delay path to $name"
            }
            set slack [get_property [lindex $paths 0] slack]
            if {![info exists changed($register,$delay)] || $slack < [lindex $changed($register,$delay) 0]} {
                set changed($register,$delay) [list $slack $name]
            }
        }
    }
    foreach key [lsort [array names changed *,max]] {
        set register [lindex [split $key ,] 0]
        puts [format "changed %s setup %.3f (%s) hold %.3f (%s)" $register \
                  {*}$changed($register,max) {*}$changed($register,min)]
    }
}
