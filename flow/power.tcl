# Power grid stage

source flow/libraries.tcl
open_stage 1_floorplan

source $grid_script
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_power
