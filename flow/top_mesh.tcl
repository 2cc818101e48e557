source [file join [file dirname [info script]] top_load.tcl]
load_stage 7_shift

# M8 and M9 straps over the whole die, dropped onto the M7 straps that the floorplan's grid left
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name mesh -voltage_domains CORE
lassign [setting PDN_M8_STRAP] width spacing pitch offset
add_pdn_stripe -grid mesh -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [setting PDN_M9_STRAP] width spacing pitch offset
add_pdn_stripe -grid mesh -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# default cut arrays on V7 and V8 stand closer than the deck's spacing allows
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 7_mesh
