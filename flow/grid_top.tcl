add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own regions; M7 crosses the partitions, and the M8 and M9 mesh comes later
define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign [setting PDN_M5_STRAP] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [setting PDN_M6_STRAP] width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [setting PDN_M7_STRAP] width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand closer than the deck's cut spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partition supply pins on M6, reached from the M7 straps
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [setting MACRO_MASTER] \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
