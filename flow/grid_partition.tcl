add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, supply pins on M6 for the top to reach from M7
define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign [setting PDN_M5_STRAP] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign [setting PDN_M6_STRAP] width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supply rails on M4, reached by the M5 straps that cross them
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [setting MACRO_MASTER] \
    -orient {R0 R180 MX MY} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
