# Spare cells for metal-only changes after release
#
# Each group holds the mix in spare_mix near one point, every cell named
# spare_<group>_<kind>_<n>, so that an ECO script finds them with
# [get_cells spare_*]. Each spare has a tie-low cell of its own on all its
# inputs (spare_<group>_<kind>_<n>_tie, net spare_<group>_<kind>_<n>_low),
# which keeps every tie net at four loads or fewer. The flip-flops' clock
# pins join the main clock before the tree is built, so they are sinks of
# the tree like any register and an ECO needs no clock wiring. Their data,
# scan and reset inputs are tied low. They are created after scan stitching,
# so they are on no chain.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Cells of a group laid out in rows around (x, y) in microns, for the
# detailed placer to legalize
proc place_spare_group {group x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tie_master [spare_master $::spare_tie_cell]
    set clock [[$block findBTerm $::spare_clock_port] getNet]
    set columns 8
    set index 0
    foreach {kind master_name count} $::spare_mix {
        set master [spare_master $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set name spare_${group}_${kind}_$n
            set column [expr {$index % $columns}]
            set row [expr {$index / $columns}]
            set cell_x [expr {round(($x + ($column - $columns / 2) * $::spare_pitch) * $dbu)}]
            set cell_y [expr {round(($y + ($row - 2) * $::spare_pitch) * $dbu)}]
            incr index

            set spare [odb::dbInst_create $block $master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lappend ::spare_fixed ${name}_tie
            if {$kind ni $::spare_free_kinds} {
                lappend ::spare_fixed $name
            }
            foreach inst [list $spare $tie] {
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus PLACED
            }

            set low [odb::dbNet_create $block ${name}_low]
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $low
                }
            }
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in $::spare_clock_pins} {
                    $iterm connect $clock
                } else {
                    $iterm connect $low
                }
            }
        }
    }
}

# The gates and their ties stay as they are through repair. Flip-flops are
# left free, since a fixed flip-flop stops the clock tree builder.
set spare_fixed {}
set spare_free_kinds {flop}
foreach {group x y} [spare_groups] {
    place_spare_group $group $x $y
}
set_dont_touch [get_cells $spare_fixed]
puts "spares: [llength [get_cells spare_*]] cells in [expr {[llength [spare_groups]] / 3}] groups"
