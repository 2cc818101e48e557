source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

source [setting PDN_TCL]
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
