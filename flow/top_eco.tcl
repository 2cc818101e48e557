source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1
load_corner_stage 9_route

# the last setup and hold misses are repaired on the routed database with extracted wires: the repair before
# routing estimated them from global routes, which left the sample-bus input paths with more hold buffers than
# the extracted wires ask for
set prefix $::env(LAYOUT_DIR)/9_eco
proc extracted {prefix} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef ${prefix}.spef
    foreach corner [setting TIMING_CORNERS] {
        read_spef -corner [string tolower $corner] ${prefix}.spef
    }
}
extracted ${prefix}_before
report_corners ${prefix}_before.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_before.rpt

global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "eco route: [detailed_route_num_drvs] violations left"
check_placement -verbose

save_stage 9_eco

extracted ${prefix}
report_corners ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
