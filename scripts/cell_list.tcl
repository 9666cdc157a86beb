# Every instance of a database with its cell and area, one per line
# DB=X.odb OUT=X.tsv, run in the place-and-route tool

read_db $::env(DB)
set handle [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    puts $handle "[$inst getName]\t[$master getName]\t$area"
}
close $handle
