# The lane's port budgets as its own constraints give them
# The lane's SDC is read in a safe interpreter whose timing commands only
# record their arguments, so that every reader of the budgets (the budget
# views of the lane, the budget table of flat timing) follows the one place
# where the split is written.

proc record_lane_sdc {command args} {
    set side ""
    set values {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -max - -min - -setup - -hold { set side [string range $word 1 end] }
            -name - -clock - -reference_pin { set args [lrange $args 1 end] }
            -period - -add_delay {}
            default { lappend values $word }
        }
    }
    lappend ::lane_sdc($command) [list $side {*}$values]
}

proc read_lane_budgets {sdc_path} {
    array unset ::lane_sdc
    array set ::lane_sdc {}
    set reader [interp create -safe]
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
        interp alias $reader $command {} record_lane_sdc $command
    }
    foreach command {set_timing_derate set_case_analysis set_driving_cell set_load source} {
        interp alias $reader $command {} list
    }
    $reader eval {
        proc at_mean_arrival {clock} {}
        proc get_ports {patterns} { return $patterns }
        proc get_clocks {names} { return $names }
        proc all_inputs {} { return * }
        proc all_outputs {} { return * }
    }
    set sdc_file [open $sdc_path]
    $reader eval [read $sdc_file]
    close $sdc_file
    interp delete $reader

    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
        if {![info exists ::lane_sdc($command)]} {
            error "lane budgets: no $command in $sdc_path"
        }
    }
    set ::lane_period [lindex $::lane_sdc(create_clock) 0 1]
    foreach entry $::lane_sdc(set_clock_uncertainty) {
        lassign $entry side value
        set ::lane_uncertainty($side) $value
    }
    foreach side {setup hold} {
        if {![info exists ::lane_uncertainty($side)]} {
            error "lane budgets: no $side uncertainty in $sdc_path"
        }
    }
}

# The last delay of the lane's SDC that names the port, as the SDC itself
# would apply it
proc lane_budget {command port side} {
    set found ""
    foreach entry $::lane_sdc($command) {
        lassign $entry entry_side value patterns
        if {$entry_side ne "" && $entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set found $value }
        }
    }
    return $found
}

# Mean clock arrival at the registers under a hierarchy prefix ("" for the
# lane alone), midway between early and late as the sign-off counts it.
# Clock gates are no sinks of the tree.
proc mean_register_arrival {prefix} {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$prefix ne "" && [lindex [split $name /] 0] ne $prefix} continue
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap out $outputs { sta::is_clock $out }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} {
        error "lane budgets: no clocked register found under '$prefix'"
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

proc finite {value} {
    expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}
