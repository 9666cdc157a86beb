# Read a hand-off constraints file into a fresh timing session with the
# level's views, between markers that the receipt check looks within

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF)

puts "sdc read: begin"
read_sdc $::env(SDC)
puts "sdc read: end"

puts "sdc read: [llength [all_clocks]] clocks,"
with_output_to_variable gaps {check_setup -no_input_delay -no_output_delay -no_clock}
puts "sdc read: [llength [regexp -all -inline -line {^Warning} $gaps]] port or clock gaps"
