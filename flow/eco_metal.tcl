# Metal-only ECO on a copy of a routed level, from a change list

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage base

set block [ord::get_db_block]

proc placement_of_cells {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

proc find_pin {spec line_number} {
    set slash [string last / $spec]
    if {$slash < 1} {
        error "eco: line $line_number: $spec is not INSTANCE/PIN"
    }
    set inst_name [string range $spec 0 [expr {$slash - 1}]]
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

# Change list, read whole before anything is edited. A line is one of
#   level LEVEL             the level that the list was written for
#   net NAME                a new net
#   connect INSTANCE/PIN NET
#   disconnect INSTANCE/PIN
#   reroute NET             an untouched net whose wire goes too (DRT-1231)
# and # starts a comment.
set handle [open $::env(ECO_CHANGES) r]
set lines [split [read $handle] \n]
close $handle

set changes {}
set new_nets {}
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
            find_pin [lindex $words 1] $line_number
            set name [lindex $words 2]
            if {[$block findNet $name] eq "NULL" && $name ni $new_nets} {
                error "eco: line $line_number: no net $name (create it with a net line first)"
            }
            lappend changes [list connect [lindex $words 1] $name]
        }
        disconnect/2 {
            find_pin [lindex $words 1] $line_number
            lappend changes [list disconnect [lindex $words 1]]
        }
        reroute/2 {
            if {[$block findNet [lindex $words 1]] eq "NULL"} {
                error "eco: line $line_number: no net [lindex $words 1]"
            }
            lappend changes [list reroute [lindex $words 1]]
        }
        default {
            error "eco: line $line_number: cannot read '[string trim $line]'"
        }
    }
}
if {![llength $changes]} {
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

set placed_before [placement_of_cells]

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Edits
set touched {}
set rerouted {}
foreach change $changes {
    lassign $change action first second
    switch $action {
        net {
            odb::dbNet_create $block $first
            lappend touched $first
            puts "eco: new net $first"
        }
        connect - disconnect {
            set iterm [find_pin $first 0]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend touched [$old getName]
            }
            if {$action eq "connect"} {
                rewire $iterm [$block findNet $second]
                lappend touched $second
                puts "eco: $first from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $second"
            } else {
                rewire $iterm NULL
                puts "eco: $first off [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
            }
        }
        reroute {
            lappend rerouted $first
        }
    }
}
set touched [lsort -unique $touched]

# A spare's tie net with no load left goes. The tie cell itself stays in
# place with its output open, since taking it out would change the base layers.
set removed_ties {}
foreach name $touched {
    set net [$block findNet $name]
    if {![string match spare_*_low $name]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        foreach iterm [$net getITerms] {
            rewire $iterm NULL
        }
        odb::dbNet_destroy $net
        lappend removed_ties $name
        puts "eco: tie net $name removed, its tie cell left in place"
    }
}
set touched [lmap name $touched {
    if {$name in $removed_ties} continue
    set name
}]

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
    if {!$loads} {
        puts "eco: warning: net $name has no load after the edits"
    }
}

# Old wires of the touched nets, and of nets named for rerouting
set rerouting [lsort -unique [concat $touched $rerouted]]
foreach name $rerouting {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set handle [open $::env(RESULTS)/touched_nets.txt w]
puts $handle [join [lsort -unique [concat $rerouting $removed_ties]] \n]
close $handle
puts "eco: rerouting [llength $rerouting] nets: $rerouting"

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $::env(RESULTS)/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Checks
# The router writes its report only when markers are left; an empty or
# missing report is a clean route.
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {!$markers && [file size $drc_report] > 0} {
        error "eco: $drc_report is not empty, but no marker in it could be read"
    }
}
puts "eco: router DRC markers $markers"
if {$markers} {
    error "eco: detailed route left $markers DRC markers, see $drc_report"
}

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
