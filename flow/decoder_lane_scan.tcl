# decoder_lane scan chains
# Four chains, each a sector around the inner corner where the scan ports lie.

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corner [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMin]) / $dbu}]]

set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend in_ports "$scan_in_port\[$chain\]"
    lappend out_ports "$scan_out_port\[$chain\]"
}
scan_stitch [scan_cells] $in_ports $out_ports $corner
