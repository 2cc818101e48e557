source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock_report.tcl]
source [file join [file dirname [info script]] top_partition_clock.tcl]
load_corner_stage 6_stitch

# the partitions' clock pins are sinks with the insertion delay of their views; small leaf clusters and a slew aim
# keep the leaves short in the crowded east region
clock_tree_synthesis -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE]

# partitions to the spine beside them, port registers to the mean
partition_clock_align
port_register_align

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement
set prefix $::env(LAYOUT_DIR)/7_cts
report_partition_clock ${prefix}_clock_built.rpt

repair_design_nets
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
global_connect
check_placement -verbose

save_stage 7_cts

estimate_parasitics -placement
report_corners ${prefix}_timing.rpt
report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_partition_clock ${prefix}_clock.rpt
