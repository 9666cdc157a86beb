# Abstract of the final lane for the top

source flow/libraries.tcl
read_db $::env(RESULTS)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/$::env(DESIGN).lef
