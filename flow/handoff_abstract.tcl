# Abstract of the final top for the chip's floorplan: signal pins, blockages
# through Metal5 and the supply grid on TopMetal1 and TopMetal2 as its pins

source flow/libraries.tcl
read_db $::env(LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN)
set lef $::env(HANDOFF_OUT)/$design.lef
set supply_layers {TopMetal1 TopMetal2}

write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef r]
set text [read $channel]
close $channel

# The writer blocks every layer in use over the whole die, TopMetal1 and
# TopMetal2 too, and lets the blockages reach past the die by the rails'
# half width. Signals stay below the top metals, which carry the grid alone,
# so their blockages go, and the others are cut back to the die.
set die [$block getDieArea]
set width [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]
if {[lindex [split $signal_layers -] end] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    error "abstract: signals are routed up to [lindex [split $signal_layers -] end], over Metal5"
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "abstract: no OBS section in $lef"
}
set kept {}
foreach {all layer rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n?)+)} $obstructions] {
    if {$layer in $supply_layers} continue
    lappend kept "    LAYER $layer ;"
    foreach {rect x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
        set x0 [expr {max($x0, 0.0)}]
        set y0 [expr {max($y0, 0.0)}]
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        lappend kept [format "     RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
    }
}
set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $kept \n]\n  END\n"] $text]

# Supply pins
# Should the writer leave out a supply net's grid, its shapes on the top
# metals are added as a pin of their own.
foreach {net use} {VDD POWER VSS GROUND} {
    set found [regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin]
    set missing {}
    foreach layer $supply_layers {
        if {!$found || ![string match "*LAYER $layer ;*" $pin]} {
            lappend missing $layer
        }
    }
    if {![llength $missing]} continue
    set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer $missing {
        lappend lines "      LAYER $layer ;"
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend lines [format "        RECT  %g %g %g %g ;" [expr {double([$box xMin]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                    [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    lappend lines "    END" "  END $net"
    puts "abstract: $net pin added on [join $missing {, }]"
    if {$found} {
        set text [string map [list "\n  PIN $net\n$pin\n  END $net\n" "\n[join $lines \n]\n"] $text]
    } else {
        set text [string map [list "\n  OBS\n" "\n[join $lines \n]\n  OBS\n"] $text]
    }
}

set channel [open $lef w]
puts -nonewline $channel $text
close $channel
