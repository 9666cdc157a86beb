# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers as written, for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each scan_out bit gets a tie cell of its own, which the stitching removes
set_tie_cells -per_port

# Design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -stages $out/stages -effort $effort

# Reports
report_results
report_cell_usage
report_checks -path_count 5
report_design_area

write_netlist $out/netlist.v
