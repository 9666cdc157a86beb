# decoder_pool power grid
# TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole die, the
# Metal1 rails of the standard cells joined to TopMetal1 by via stacks. The
# turned banks' and context table's Metal4 supply pins run east to west, so
# TopMetal1 crosses them directly. The lanes' Metal5 straps are their supply
# pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 25.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Banks
define_pdn_grid -name banks -macro -cells $bank_master -halo 2.0
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# Lanes
define_pdn_grid -name lanes -macro -cells $lane_master
add_pdn_connect -grid lanes -layers {Metal5 TopMetal1}

# Context table
define_pdn_grid -name table -macro -cells $table_master -halo 2.0
add_pdn_connect -grid table -layers {Metal4 TopMetal1}
