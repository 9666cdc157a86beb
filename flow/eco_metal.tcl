# Metal-only ECO on a copy of a routed level, from a change list

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage base

set block [ord::get_db_block]

# Cells by name and place
proc placement_of_cells {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

# A netlist name keeps its leading backslash and plain brackets, where the
# database escapes the brackets instead.
proc database_name {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

proc find_pin {spec line_number} {
    set slash [string last / $spec]
    if {$slash < 1} {
        error "eco: line $line_number: $spec is not INSTANCE/PIN"
    }
    set inst_name [database_name [string range $spec 0 [expr {$slash - 1}]]]
    set pin_name [string range $spec [expr {$slash + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: line $line_number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: line $line_number: $inst_name has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        error "eco: line $line_number: $spec is a supply pin"
    }
    return $iterm
}

# Wire as steps, and back
proc wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch $opcode \
            $odb::dbWireDecoder_PATH {lappend steps [list path [$decoder getLayer]]} \
            $odb::dbWireDecoder_JUNCTION {lappend steps [list junction [$decoder getJunctionValue]]} \
            $odb::dbWireDecoder_SHORT {lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]]} \
            $odb::dbWireDecoder_VWIRE {lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]]} \
            $odb::dbWireDecoder_POINT {lappend steps [list point $id {*}[$decoder getPoint]]} \
            $odb::dbWireDecoder_POINT_EXT {lappend steps [list point $id {*}[$decoder getPoint_ext]]} \
            $odb::dbWireDecoder_VIA {lappend steps [list via $id [$decoder getVia] [$decoder getLayer]]} \
            $odb::dbWireDecoder_TECH_VIA {lappend steps [list tech_via $id [$decoder getTechVia] [$decoder getLayer]]} \
            $odb::dbWireDecoder_RECT {lappend steps [list rect {*}[$decoder getRect]]} \
            $odb::dbWireDecoder_ITERM {lappend steps [list iterm [$decoder getITerm]]} \
            $odb::dbWireDecoder_BTERM {lappend steps [list bterm [$decoder getBTerm]]} \
            $odb::dbWireDecoder_RULE {lset steps end end+1 [$decoder getRule]} \
            default {error "eco: wire of [$net getName] holds step $opcode, which this stage cannot copy"}
    }
    $decoder -delete
    return $steps
}

# The encoder numbers junctions anew, so the decoder's ids are mapped.
proc write_wire {net steps status {mode begin}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder $mode $wire
    set ids {}
    foreach step $steps {
        set values [lrange $step 1 end]
        switch [lindex $step 0] {
            path {$encoder newPath [lindex $values 0] $status {*}[lrange $values 1 end]}
            junction {$encoder newPath [dict get $ids [lindex $values 0]] $status {*}[lrange $values 1 end]}
            short {$encoder newPathShort [dict get $ids [lindex $values 0]] [lindex $values 1] $status {*}[lrange $values 2 end]}
            virtual {$encoder newPathVirtualWire [dict get $ids [lindex $values 0]] [lindex $values 1] $status \
                {*}[lrange $values 2 end]}
            point {dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]}
            via {dict set ids [lindex $values 0] [$encoder addVia [lindex $values 1]]}
            tech_via {dict set ids [lindex $values 0] [$encoder addTechVia [lindex $values 1]]}
            rect {$encoder addRect {*}$values}
            iterm {$encoder addITerm {*}$values}
            bterm {$encoder addBTerm {*}$values}
        }
    }
    $encoder end
    $encoder -delete
}

# Wire status, ROUTED or FIXED
proc set_wire_status {net status} {
    set steps [wire_steps $net]
    if {[llength $steps]} {
        write_wire $net $steps $status
    }
}

# Highest routing level of a wire
proc wire_top_level {steps} {
    set top 0
    foreach step $steps {
        switch [lindex $step 0] {
            path {set layer [lindex $step 1]}
            short - virtual {set layer [lindex $step 2]}
            via - tech_via {set layer [[lindex $step 2] getTopLayer]}
            default {continue}
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Patches by layer and box
proc wire_patches {steps} {
    set patches {}
    foreach step $steps {
        switch [lindex $step 0] {
            path {set layer [lindex $step 1]}
            short - virtual {set layer [lindex $step 2]}
            via - tech_via {set layer [lindex $step 3]}
            point {lassign [lrange $step 2 3] x y}
            rect {
                lassign [lrange $step 1 end] x1 y1 x2 y2
                lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $patches
}

# Change list, read whole before anything is edited. A line is one of
#   level LEVEL             the level that the list was written for
#   net NAME                a new net
#   connect INSTANCE/PIN NET
#   disconnect INSTANCE/PIN
#   reroute NET             an untouched net whose wire goes too (DRT-1231)
#   upper NET               a net whose wire may change on the held layers
#                           (ECO_HELD_LAYERS), with the reason in a comment
# and # starts a comment. Names are as the database spells them, or as the
# netlist does, with the leading backslash and plain brackets.
set handle [open $::env(ECO_CHANGES) r]
set lines [split [read $handle] \n]
close $handle

set changes {}
set new_nets {}
set upper_nets {}
set pins_named {}
set line_number 0
foreach line $lines {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} {
        continue
    }
    switch -- "[lindex $words 0]/[llength $words]" {
        level/2 {
            if {[lindex $words 1] ne $::env(DESIGN)} {
                error "eco: line $line_number: the list is for [lindex $words 1], the database is $::env(DESIGN)"
            }
        }
        net/2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                error "eco: line $line_number: net $name exists already"
            }
            lappend new_nets $name
            lappend changes [list net $name]
        }
        connect/3 {
            set iterm [find_pin [lindex $words 1] $line_number]
            set name [database_name [lindex $words 2]]
            if {[$block findNet $name] eq "NULL" && $name ni $new_nets} {
                error "eco: line $line_number: no net $name (create it with a net line first)"
            }
            if {[dict exists $pins_named $iterm]} {
                error "eco: line $line_number: [lindex $words 1] is named twice"
            }
            dict set pins_named $iterm $line_number
            lappend changes [list connect $iterm $name]
        }
        disconnect/2 {
            set iterm [find_pin [lindex $words 1] $line_number]
            if {[dict exists $pins_named $iterm]} {
                error "eco: line $line_number: [lindex $words 1] is named twice"
            }
            dict set pins_named $iterm $line_number
            lappend changes [list disconnect $iterm]
        }
        reroute/2 - upper/2 {
            set name [database_name [lindex $words 1]]
            if {[$block findNet $name] eq "NULL" && ([lindex $words 0] eq "reroute" || $name ni $new_nets)} {
                error "eco: line $line_number: no net $name"
            }
            lappend changes [list [lindex $words 0] $name]
        }
        default {
            error "eco: line $line_number: cannot read '[string trim $line]'"
        }
    }
}
if {![llength [lsearch -all -inline -not -regexp $changes {^upper }]]} {
    error "eco: $::env(ECO_CHANGES) holds no change"
}

# Spares and their ties are dont_touch, which also bars rewiring them: each
# edit clears it on its own cell and sets it again after.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# Edit helpers
proc net_name {net} {
    expr {$net eq "NULL" ? "no net" : [$net getName]}
}

proc is_tie_net {name} {
    string match spare_*_low $name
}

# Nets that gain or lose pins
# A net that only gains pins keeps its whole released wire. A pin that joins
# it from a spare's tie or from no net is connected after the global route,
# so the router only adds a branch. A pin that leaves a signal net moves
# inside the session, where the router hands the wire that reached the pin
# over to the new net.
set losing {}
set gaining {}
foreach change $changes {
    lassign $change action iterm name
    if {$action ni {connect disconnect}} {
        continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set losing [$old getName] 1
    }
    if {$action eq "connect" && $name ni $new_nets} {
        dict set gaining $name 1
    }
}
set gaining [lmap name [dict keys $gaining] {
    if {[dict exists $losing $name]} continue
    set name
}]

# Released state
set released_wires {}
set released_tops {}
foreach name [lsort -unique [concat [dict keys $losing] $gaining]] {
    set steps [wire_steps [$block findNet $name]]
    dict set released_tops $name [wire_top_level $steps]
    if {$name in $gaining} {
        dict set released_wires $name $steps
    }
}

set placed_before [placement_of_cells]
with_output_to_variable wiring_before {
    check_wiring -verbose
}

# Global route session
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Edits
set touched {}
set rerouted {}
set joining {}
set taking {}
foreach change $changes {
    lassign $change action first second
    switch $action {
        net {
            odb::dbNet_create $block $first
            lappend touched $first
            puts "eco: new net $first"
        }
        connect - disconnect {
            set old [$first getNet]
            set spec "[[$first getInst] getName]/[[$first getMTerm] getName]"
            if {$old ne "NULL"} {
                lappend touched [$old getName]
            }
            if {$action eq "disconnect"} {
                rewire $first NULL
                puts "eco: $spec off [net_name $old]"
                continue
            }
            lappend touched $second
            if {$second in $gaining && ($old eq "NULL" || [is_tie_net [$old getName]])} {
                rewire $first NULL
                lappend joining [list $first $second]
                puts "eco: $spec from [net_name $old] to $second, after the global route"
            } else {
                rewire $first [$block findNet $second]
                if {$old ne "NULL" && ![is_tie_net [$old getName]]} {
                    dict lappend taking $second [$old getName]
                }
                puts "eco: $spec from [net_name $old] to $second"
            }
        }
        reroute {
            lappend rerouted $first
        }
        upper {
            lappend upper_nets $first
        }
    }
}
set touched [lsort -unique $touched]

# A spare's tie net with no load left keeps its tie cell as driver and
# loses its wire. The cell stays in place, since taking it out would change
# the base layers, and on its net, so that no netlist drops it as unused.
set emptied_ties {}
foreach name $touched {
    set net [$block findNet $name]
    if {![is_tie_net $name]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend emptied_ties $name
        puts "eco: tie net $name keeps its tie cell alone, without wire"
    }
}

# Wires held in place
# Every net whose pins the session leaves alone is FIXED until routing ends.
# The router otherwise moves wires of other nets to make way, even under
# dont_touch, and takes patches off nets that only gain a branch.
set session_nets [lsort -unique [concat [lmap name $touched {
    if {$name in $gaining && ![dict exists $taking $name]} continue
    set name
}] $rerouted]]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getName] ni $session_nets && [$net getWire] ne "NULL"} {
        set_wire_status $net FIXED
        lappend held_nets $net
    }
}
puts "eco: [llength $held_nets] wires held, [llength $session_nets] nets in the global route: $session_nets"

# Nets named for rerouting
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Layers of new wire
# New wire stays on the branch layers, but on nets named on upper lines and
# on nets in the session with wire above those layers, which the router
# would otherwise route again. A net that only gains pins keeps its wire
# fixed, so its limit bounds the new branch alone. A net that takes pins
# keeps the limit too: the router hands it the wire that reached a pin only
# if that wire lies within its layers, and else routes the pin anew, which
# the held-layer check then shows.
set branch_layers Metal1-Metal3
set branch_top [[[ord::get_db_tech] findLayer [lindex [split $branch_layers -] 1]] getRoutingLevel]
set upper_wires $upper_nets
dict for {name top} $released_tops {
    if {$top > $branch_top && $name in $session_nets} {
        lappend upper_wires $name
    }
}
set branch_nets [lmap name $touched {
    if {$name in $upper_wires} continue
    set name
}]
if {[llength $branch_nets]} {
    set_net_routing -layers $branch_layers [get_nets $branch_nets]
}
puts "eco: new wire on $branch_layers for [expr {[llength $branch_nets] ? $branch_nets : "no net"}]"
puts "eco: new wire on $signal_layers for [expr {[llength $upper_wires] ? [lsort -unique $upper_wires] : "no net"}]"

global_route -end_incremental

# Pins joining after the session
foreach pair $joining {
    lassign $pair iterm name
    rewire $iterm [$block findNet $name]
}

# Every touched net needs exactly one driver
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers after the edits"
    }
    if {!$loads && $name ni $emptied_ties} {
        puts "eco: warning: net $name has no load after the edits"
    }
}

# Nets for the DEF comparison
set handle [open $::env(RESULTS)/touched_nets.txt w]
puts $handle [join [lsort -unique [concat $touched $rerouted]] \n]
close $handle
set handle [open $::env(RESULTS)/upper_nets.txt w]
puts $handle [join [lsort -unique $upper_nets] \n]
close $handle

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $::env(RESULTS)/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Wire status as released
foreach net $held_nets {
    set_wire_status $net ROUTED
}

# Released patches back
# A net that took pins inside the session can lose a patch where a branch
# joins; it is drawn again, and the rule check below judges it.
foreach name $gaining {
    set net [$block findNet $name]
    set present [wire_patches [wire_steps $net]]
    foreach patch [wire_patches [dict get $released_wires $name]] {
        if {$patch in $present} {
            continue
        }
        lassign $patch layer x1 y1 x2 y2
        write_wire $net [list [list path $layer] [list point 0 $x1 $y1] \
            [list rect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]]] ROUTED append
        puts "eco: patch on [$layer getName] at $x1 $y1 $x2 $y2 of $name drawn again"
    }
}

# Checks
# The router writes its report only when markers are left; an empty or
# missing report is a clean route.
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report r]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {!$markers && [file size $report] > 0} {
        error "eco: $report is not empty, but no marker in it could be read"
    }
    return $markers
}
# Router markers
set markers [count_markers $drc_report]
puts "eco: router DRC markers $markers"
if {$markers} {
    error "eco: detailed route left $markers DRC markers, see $drc_report"
}

# Rule check of the final wires
set rule_report $::env(RESULTS)/reports/eco_rules.rpt
file delete $rule_report
drt::check_drc -output_file $rule_report
if {![file exists $rule_report]} {
    error "eco: the rule check wrote no report"
}
set markers [count_markers $rule_report]
puts "eco: rule check of the final wires: $markers markers"
if {$markers} {
    error "eco: the final wires break $markers rules, see $rule_report"
}

# Wiring faults against release
with_output_to_variable wiring_after {
    check_wiring -verbose
}
set faults_before [lsearch -all -inline -not -regexp [split $wiring_before \n] {^\[|^\s*$}]
set faults_after [lsearch -all -inline -not -regexp [split $wiring_after \n] {^\[|^\s*$}]
if {![regexp {check_wiring: (\d+) fault} $wiring_after -> fault_count] || $fault_count != [llength $faults_after]} {
    error "eco: cannot read the wiring check"
}
set new_faults [lmap fault $faults_after {
    if {$fault in $faults_before} continue
    set fault
}]
puts "eco: wiring faults [llength $faults_before] released, [llength $faults_after] now, [llength $new_faults] new"
if {[llength $new_faults]} {
    error "eco: new wiring faults: [lrange $new_faults 0 9]"
}

# Antennas
with_output_to_variable antenna_text {
    check_antennas
}
set handle [open $::env(RESULTS)/reports/eco_antenna.rpt w]
puts $handle $antenna_text
close $handle
if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
    error "eco: no net count in the antenna check"
}
puts "eco: antenna net violations $antenna_nets"
if {$antenna_nets} {
    error "eco: $antenna_nets nets break the antenna rule after the ECO"
}

# Cells in place
set placed_after [placement_of_cells]
if {$placed_after ne $placed_before} {
    set moved 0
    foreach before $placed_before after $placed_after {
        if {$before ne $after} {
            puts "eco: before: $before"
            puts "eco: after:  $after"
            if {[incr moved] >= 10} {
                break
            }
        }
    }
    error "eco: cells were added, removed or moved"
}
puts "eco: [llength $placed_after] cells, all at their released place"

save_stage eco
check_supplies

# Timing on extracted wires, through the touched nets
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
report_to eco_timing.rpt {
    foreach name $::touched {
        if {[llength [get_nets -quiet $name]]} {
            report_checks -path_delay max -through [get_nets $name] -scenes slow -digits 3
            report_checks -path_delay min -through [get_nets $name] -scenes fast -digits 3
        }
    }
}
report_to eco_summary.rpt {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}
