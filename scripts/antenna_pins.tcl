# Gate pins on nets that OpenROAD's antenna check finds over the ratio, one a line

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set report $::env(ANTENNA_REPORT)
check_antennas -verbose -report_file $report

# A violating net lists its gate pins, each followed by its layers; a pin
# counts once any of its layers says VIOLATED.
set pins {}
set pin ""
set handle [open $report r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line] && $pin ni $pins} {
        lappend pins $pin
    }
}
close $handle

set output [open $::env(ANTENNA_PINS) w]
foreach pin $pins {
    puts $output $pin
}
close $output
puts "antenna: [llength $pins] gate pins on violating nets"
