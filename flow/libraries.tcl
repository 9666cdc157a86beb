# Kit views and settings shared by every stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Timing libraries, one set for each corner that the stage loads
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

set_thread_count $::env(THREADS)
source flow/$::env(DESIGN).tcl
source flow/scan.tcl

proc open_stage {name} {
    read_db $::env(RESULTS)/$name.odb
    source $::env(KIT_RC)
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
    write_verilog $::env(RESULTS)/$name.v
}

# Instances of a master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "macros: no instance of $master_name"
    }
    return [lsort -dictionary $found]
}

# Ports of a group in bus order, by base name
proc ports_of {names} {
    set found {}
    foreach base $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list $name 0]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
                lappend bits [list $name $index]
            }
        }
        if {![llength $bits]} {
            error "pins: no port $base"
        }
        foreach bit [lsort -integer -index 1 $bits] {
            lappend found [lindex $bit 0]
        }
    }
    return $found
}

# Place a row of pins on a die edge, stepping along it from a start point;
# returns the position after the last pin
proc place_row {ports edge start step layer} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

proc check_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
            error "pins: [$bterm getName] has no place in the plan"
        }
    }
}

proc report_to {file script} {
    with_output_to_variable text $script
    set channel [open $::env(RESULTS)/reports/$file w]
    puts $channel $text
    close $channel
    puts $text
}

# Every cell, macro and block needs both supplies
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] open supply pins, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "constraints: check_setup found gaps"
    }
}

# Macros must be fixed, inside the die, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macros: $name lies outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# The placement estimates set much lower cut resistances, which the database
# keeps, so every cut layer gets its value from the kit's technology LEF again
proc set_kit_cut_resistances {} {
    set channel [open $::env(TECH_LEF) r]
    set layer ""
    set type ""
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set type cut
        } elseif {$layer ne "" && $type eq "cut" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $channel
    if {[dict size $found] != 7} {
        error "extract: [dict size $found] cut resistances in $::env(TECH_LEF), not 7"
    }
    dict for {name ohms} $found {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
        puts "extract: $name $ohms ohm a cut"
    }
}

# The kit's rules hold one model, the typical one. The slow and fast files
# are that extraction with every capacitance 12% higher and lower (the unit
# line of the SPEF), the spread of the sign-off's own maximum and minimum RC
# corners on this kit. Resistance is left as extracted.
proc write_corner_spefs {typical slow fast} {
    set channel [open $typical r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "extract: no line '*C_UNIT 1 PF' in $typical"
    }
    foreach file [list $slow $fast] unit {1.12 0.88} {
        set channel [open $file w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
        close $channel
    }
}
