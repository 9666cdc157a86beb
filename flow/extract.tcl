# Parasitics of a final layout, one SPEF a corner

source flow/libraries.tcl
read_db $::env(LAYOUT)

set_kit_cut_resistances

set design $::env(DESIGN)
set out $::env(PARASITICS)
file mkdir $out
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/${design}_typical.spef
write_corner_spefs $out/${design}_typical.spef $out/${design}_slow.spef $out/${design}_fast.spef
