# Parasitics of a final layout, one SPEF a corner

source flow/libraries.tcl
read_db $::env(LAYOUT)

# The placement estimates set much lower cut resistances, which the database
# keeps, so every cut layer gets its value from the kit's technology LEF again.
set channel [open $::env(TECH_LEF) r]
set layer ""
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

set design $::env(DESIGN)
set out $::env(PARASITICS)
file mkdir $out
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/${design}_typical.spef

# The kit's rules hold one model, the typical one. The slow and fast files
# are that extraction with every capacitance 12% higher and lower (the unit
# line of the SPEF), the spread of the sign-off's own maximum and minimum RC
# corners on this kit. Resistance is left as extracted.
set channel [open $out/${design}_typical.spef r]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extract: no line '*C_UNIT 1 PF' in $out/${design}_typical.spef"
}
foreach {corner unit} {slow 1.12 fast 0.88} {
    set channel [open $out/${design}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    close $channel
}
