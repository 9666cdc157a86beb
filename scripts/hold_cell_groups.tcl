# Hold cells of a layout with the pins they serve and what drives them, one per line
# DB=X.odb OUT=X.tsv, run in the place-and-route tool

if {![file exists $::env(DB)]} {
    error "hold cells: no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]

# Hard macros by master
set macro_classes {RM_IHPSG13_* sram decoder_lane lane}

# Largest cone a walk may pass
set cone_limit 5000

proc signal_terms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer_or_inverter {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential]
        && [llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}
}

# The unit of a register is its name up to the first module instance,
# u_<name>, so that generate scopes such as g_lane[2] stay in it.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} {
        return [expr {[string match spare_* $name] ? "spare" : "top"}]
    }
    set index [lsearch -glob [lrange $parts 0 end-1] u_*]
    if {$index < 0} {
        error "hold cells: no unit in the name $name"
    }
    join [lrange $parts 0 $index] .
}

proc macro_class {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern class} $::macro_classes {
        if {[string match $pattern $master]} {
            return $class
        }
    }
    error "hold cells: no class for the macro [$inst getName] of $master"
}

proc port_base {name} {
    regsub {\[\d+\]$} $name {}
}

proc inst_group {inst} {
    if {[[$inst getMaster] isBlock]} {
        return "[macro_class $inst]:[string map {\\ {}} [$inst getName]]"
    }
    return "register:[unit_of [$inst getName]]"
}

# Capture side
# The output is followed through buffers, inverters and further hold cells,
# and through logic where the repair put the cell ahead of a gate, up to the
# pins of registers and macros and the output ports.
proc capture_of {cell} {
    set groups {}
    set pins {}
    set insts {}
    set through buffers
    set seen {}
    set nets [lmap iterm [signal_terms $cell OUTPUT] {$iterm getNet}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            error "hold cells: an output of [$cell getName] is open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set groups "port:[port_base [$bterm getName]]" 1
                dict set pins port 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                dict set groups [inst_group $inst] 1
                dict set pins [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] 1
                lappend insts [$inst getName]
                continue
            }
            set outputs [signal_terms $inst OUTPUT]
            if {![llength $outputs] || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[dict size $seen] > $::cone_limit} {
                error "hold cells: the cone after [$cell getName] passes more than $::cone_limit cells"
            }
            if {![is_buffer_or_inverter $inst]} {
                set through logic
            }
            foreach output $outputs {
                lappend nets [$output getNet]
            }
        }
    }
    if {![dict size $groups]} {
        error "hold cells: [$cell getName] reaches no register, macro or port"
    }
    list [join [lsort [dict keys $groups]] ,] [join [lsort [dict keys $pins]] ,] $through $insts
}

# Launch side
# The driver is found back through buffers, inverters and further hold
# cells. Where it is a gate, its cone gives the sources, less the capturing
# registers themselves, whose own output returns through an enable's mux.
proc source_group {net cell} {
    if {$net eq "NULL"} {
        error "hold cells: an input on the way to [$cell getName] is open"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list "port:[port_base [$bterm getName]]" ""]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "hold cells: net [$net getName] before [$cell getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return [list [inst_group $inst] $inst]
    }
    if {![llength [signal_terms $inst INPUT]]} {
        return [list constant $inst]
    }
    if {[is_buffer_or_inverter $inst]} {
        return [source_group [[lindex [signal_terms $inst INPUT] 0] getNet] $cell]
    }
    return [list logic $inst]
}

proc launch_of {cell capture_insts} {
    lassign [source_group [[lindex [signal_terms $cell INPUT] 0] getNet] $cell] driver gate
    if {$driver ne "logic"} {
        return [list $driver $driver]
    }
    set groups {}
    set seen [dict create [$gate getName] 1]
    set nets [lmap iterm [signal_terms $gate INPUT] {$iterm getNet}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        lassign [source_group $net $cell] group inst
        if {$group ne "logic"} {
            if {$inst eq "" || [$inst getName] ni $capture_insts} {
                dict set groups $group 1
            }
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[dict size $seen] > $::cone_limit} {
            error "hold cells: the cone before [$cell getName] passes more than $::cone_limit cells"
        }
        foreach input [signal_terms $inst INPUT] {
            lappend nets [$input getNet]
        }
    }
    if {![dict size $groups]} {
        error "hold cells: the cone before [$cell getName] holds no source but the capturing registers"
    }
    list logic [join [lsort [dict keys $groups]] ,]
}

# Hold cells
# The hold repair names each cell it adds hold<N>, at every stage.
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![is_buffer_or_inverter $inst]} {
            error "hold cells: [$inst getName] of [[$inst getMaster] getName] is no buffer"
        }
        lappend cells [list [$inst getName] $inst]
    }
}

# Cells with their groups
# The file is written only once every cell has its groups.
set lines [list [join {cell master capture capture_pins through driver launch} \t]]
foreach entry [lsort -dictionary -index 0 $cells] {
    set inst [lindex $entry 1]
    lassign [capture_of $inst] capture pins through capture_insts
    lassign [launch_of $inst $capture_insts] driver launch
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $capture $pins $through $driver $launch] \t]
}
set handle [open $::env(OUT) w]
puts $handle [join $lines \n]
close $handle
puts "hold cells: [llength $cells] in $::env(DB)"
