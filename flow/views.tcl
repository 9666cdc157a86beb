# Timing view of the final lane for the top, at the one corner of the session,
# with the parasitics of that corner
# The constraints have no driving cell on the ports, which the timing model
# would otherwise count into every arc from the clock port.

source flow/libraries.tcl
set ::clock_tree_built 1
open_stage 6_final

# Parasitics of this corner from the lane's extraction stage
read_spef $::env(SPEF)

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS)/views/$::env(DESIGN)_$corner.lib
