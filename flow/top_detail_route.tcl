source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1
load_corner_stage 8_grt

set prefix $::env(LAYOUT_DIR)/9_route
read_guides $::env(LAYOUT_DIR)/8_grt.guide
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations left"

# the kit's LEF gives no antenna rules, so there is nothing to repair and no diode cell to do it with
puts "route: [check_antennas -report_file ${prefix}_antenna.rpt] antenna violations"

save_stage 9_route
