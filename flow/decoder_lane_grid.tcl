# decoder_lane power grid
# Metal1 rails, sparse Metal4 straps to carry them, and Metal5 straps that
# are the block's supply pins; the top joins them from TopMetal1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal4 -width 1.84 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid lane -layer Metal5 -width 2.6 -pitch 37.8 -offset 9.45

add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}
