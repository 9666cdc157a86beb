# Netlists of a final layout for the hand-off

source flow/libraries.tcl
read_db $::env(LAYOUT)

set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)

# Netlists
# Fill cells hold no devices and no signal pins, so both netlists leave them out.
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$design.pg.v
