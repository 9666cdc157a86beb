# Clock tree stage of the top: trees, earlier SRAM clock taps, port budgets, timing repair

source flow/libraries.tcl
open_stage 3_place

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
    -root_buf $cts_root_buffer

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clk arrival at the registers
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set arrivals {}
foreach pin [register_clock_pins clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$register_mean - $sram_clock_advance}]
puts [format "clock taps: clk registers at %.3f ns on average, SRAM clock pins aimed at %.3f ns" \
    $register_mean $sram_target]

# SRAM clock taps
# Each SRAM clock pin gets a buffer of its own beside it, so that the pin
# stays within its slew limit. A branch buffer drives the long wire from the
# tree to that tap. The branch buffer's input climbs the tree to the first
# net that brings the pin to the target or earlier, and it is placed at
# that net's driver, so the tree net sees one buffer input and never the
# long wire. Hung on the upper nets directly, the wires of pool-r11 made
# every register below those nets up to 0.35 ns late. Further buffers in
# front of the pin then take up what the step overshot, because near the
# root the tree's nets lie up to 0.8 ns apart. Nets that already drive the
# fanout limit are passed over, and tree buffers left without loads are
# removed.
proc pin_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc insert_tap_buffer {pin_name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findITerm $pin_name] getAvgXY] found x y
    set name [string map {. _ / _} $pin_name]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_tap -net_name ${name}_tap]
    estimate_parasitics -placement
    return [get_full_name $buffer]
}

proc move_to_earlier_tap {pin_name target} {
    set block [ord::get_db_block]
    set tap [insert_tap_buffer $pin_name $::sram_clock_buffer]
    set tap_input [buffer_terminal [$block findInst $tap] input]
    set leaf [$tap_input getNet]

    # Branch buffer between the tree and the tap
    set name [string map {. _ / _} $pin_name]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_branch_buffer] ${name}_branch]
    set branch_net [odb::dbNet_create $block ${name}_branch_net]
    $branch_net setSigType CLOCK
    [buffer_terminal $branch output] connect $branch_net
    $tap_input disconnect
    $tap_input connect $branch_net
    set branch_input [buffer_terminal $branch input]
    $branch_input connect $leaf
    $branch setLocation {*}[[$block findInst $tap] getLocation]
    $branch setPlacementStatus PLACED

    set net $leaf
    while {[pin_arrival $pin_name] > $target && [set driver [$net getFirstOutput]] ne "NULL"} {
        set net [[buffer_terminal [$driver getInst] input] getNet]
        if {[llength [$net getITerms]] - 1 >= 8} {
            continue
        }
        $branch_input disconnect
        $branch_input connect $net
        set source [$net getFirstOutput]
        if {$source ne "NULL"} {
            lassign [$source getAvgXY] found x y
            $branch setLocation $x $y
        }
        estimate_parasitics -placement
    }
    if {$net ne $leaf} {
        remove_empty_tree_buffers $leaf
    }
    set buffers [list $tap [$branch getName]]
    while {[pin_arrival $pin_name] < $target - $::sram_clock_tolerance && [llength $buffers] < 9} {
        lappend buffers [insert_tap_buffer $pin_name $::sram_clock_delay_buffer]
    }
    foreach cell $buffers {
        set_dont_touch [get_cells $cell]
    }
    puts [format "clock taps: %s from %s through %d buffers at %.3f ns" $pin_name [$net getName] \
        [llength $buffers] [pin_arrival $pin_name]]
}

proc buffer_terminal {inst direction} {
    foreach term [$inst getITerms] {
        if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
            return $term
        }
    }
    error "clock taps: [$inst getName] has no $direction"
}

proc remove_empty_tree_buffers {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set buffer [[$net getFirstOutput] getInst]
        set upper [[buffer_terminal $buffer input] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}

foreach pin [get_pins -hierarchical $sram_clock_pins] {
    move_to_earlier_tap [get_full_name $pin] $sram_target
}
estimate_parasitics -placement

# Lane clock pins
# A lane's outputs launch and its inputs capture at the lane's registers,
# which the budget views place at the lane's mean clock arrival (the
# insertion of its budget figures) after the clk pin. The tree builder
# balances the pin against the view's max_clock_tree_path at its own
# estimates, and on the routed pool-r12 the lanes' registers led the top's
# by 0.10 to 0.20 ns at the slow corner, which every path from a lane output
# into a top register paid for in hold cells. Each lane's clk pin gets delay
# buffers beside it until the lane's registers are within the tolerance of
# the top's mean, at the late arrival that the taps use.
proc lane_insertion {figures} {
    set channel [open $figures r]
    set header [gets $channel]
    close $channel
    if {![regexp {insertion_ns ([0-9.]+)} $header -> insertion]} {
        error "lane clock: no insertion in the first line of $figures"
    }
    return $insertion
}

# One delay buffer beside the pin, of the strength that brings the pin
# nearest to the target: the pin's load is the lane's whole clock input,
# which a small buffer drives slowly
proc insert_lane_delay {pin_name target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findITerm $pin_name] getAvgXY] found x y
    set name [string map {. _ / _} $pin_name]
    set buffer [insert_buffer -buffer_cell [lindex $::lane_clock_delay_buffers 0] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_delay -net_name ${name}_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set best ""
    foreach cell $::lane_clock_delay_buffers {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $pin_name] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $cell
            set best_miss $miss
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    return [$inst getName]
}

set arrivals {}
foreach pin [register_clock_pins clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set lane_late [expr {[lane_insertion $::env(LANE_BUDGET_FIGURES)] * $late_cell_derate}]
set lane_target [expr {$register_mean - $lane_late}]
foreach lane [instances_of $lane_master] {
    set pin $lane/clk
    set before [pin_arrival $pin]
    set buffers {}
    while {[pin_arrival $pin] < $lane_target - $lane_clock_tolerance && [llength $buffers] < $lane_clock_buffer_limit} {
        lappend buffers [insert_lane_delay $pin $lane_target]
    }
    if {[pin_arrival $pin] < $lane_target - $lane_clock_tolerance} {
        error [format "lane clock: %s at %.3f ns after %d buffers, aimed at %.3f" $pin [pin_arrival $pin] [llength $buffers] $lane_target]
    }
    foreach cell $buffers {
        set_dont_touch [get_cells $cell]
    }
    puts [format "lane clock: %s from %.3f to %.3f ns through %s, registers %.3f against %.3f" $pin $before \
        [pin_arrival $pin] [lmap cell $buffers {[[[ord::get_db_block] findInst $cell] getMaster] getName}] \
        [expr {[pin_arrival $pin] + $lane_late}] $register_mean]
}
estimate_parasitics -placement

# Port buffers
# Setup repair takes out buffers that it finds slow, those at the ports
# too, and every switching port needs one before it meets logic.
foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            set_dont_touch $cell
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}

# Setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
