source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1
load_corner_stage 7_mesh

# the east region is crowded past what global routing can clear, so its overflow is left for the detailed router
# to settle instead of stopping here
set prefix $::env(LAYOUT_DIR)/8_grt
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting ROUTING_LAYER_ADJUSTMENT]
global_route -congestion_report_file ${prefix}_congestion.rpt -allow_congestion -verbose

# repair on the global routes, then route the cells that moved again
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design_nets
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
check_placement -verbose

save_stage 8_grt
write_guides ${prefix}.guide

estimate_parasitics -global_routing
report_corners ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
