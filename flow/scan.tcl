# Scan insertion by database edits: flip-flop swap and stitching by location

# Plain flip-flops of the kit and their scan versions
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_twin {master} {
    global scan_twins
    set name [$master getName]
    if {![dict exists $scan_twins $name]} {
        return ""
    }
    return [[ord::get_db] findMaster [dict get $scan_twins $name]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# Replace every flip-flop by its scan version under the same name, with the
# scan enable on SCE; SCD is left for the stitching.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flip-flops swapped"
    return $count
}

proc scan_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend cells $inst
        }
    }
    return $cells
}

# The clock port that reaches a register's clock pin, through clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Drive a port from a net through a buffer of its own; the constant that
# synthesis left on the port goes.
proc scan_drive_port {port net buffer} {
    set block [ord::get_db_block]
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy $driver
        }
    }
    set name "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} $port _]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $port_net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Order one sector's cells: out along its first half, back along the second,
# in radial bands taken in alternating directions so that each chain starts
# and ends near the corner of its ports.
proc scan_order {cells corner band} {
    lassign $corner cx cy
    set keyed {}
    foreach inst $cells {
        lassign [inst_center $inst] x y
        set radius [expr {hypot($x - $cx, $y - $cy)}]
        lappend keyed [list $inst [expr {atan2($y - $cy, $x - $cx)}] $radius]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] outward {1 0} {
        set bands [dict create]
        foreach item $part {
            dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$outward} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach item $row {
                lappend order [lindex $item 0]
            }
        }
    }
    return $order
}

# Stitch the given cells into chains, one per pair of ports, cut into equal
# sectors around the corner where the ports lie. Cells that match a pattern
# of avoid_last (a synchronizer's first stage) never end a chain.
proc scan_stitch {cells in_ports out_ports corner {avoid_last {}} {buffer sg13g2_buf_1}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $corner cx cy
    set corner_dbu [list [expr {$cx * $dbu}] [expr {$cy * $dbu}]]
    set count [llength $in_ports]
    set keyed {}
    foreach inst $cells {
        lassign [inst_center $inst] x y
        lappend keyed [list $inst [expr {atan2($y - $cy * $dbu, $x - $cx * $dbu)}]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set total [llength $keyed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set sector [lmap item [lrange $keyed $first $last] {lindex $item 0}]
        set order [scan_order $sector $corner_dbu [expr {20.0 * $dbu}]]
        while {[llength $order] > 1 && [scan_matches [lindex $order end] $avoid_last]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        set net [port_net [lindex $in_ports $chain]]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $net
            }
        }
        scan_drive_port [lindex $out_ports $chain] $net $buffer
        puts "scan: chain [lindex $in_ports $chain] -> [lindex $out_ports $chain], [llength $order] cells"
    }
}

proc scan_matches {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
