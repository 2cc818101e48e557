source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1

# shift constraints alone: scan paths are timed at the shift period, with the enable free
read_corner_libraries
read_db $::env(LAYOUT_DIR)/7_cts.odb
read_layout_constraints
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_dont_use [setting DONT_USE_CELLS]
estimate_parasitics -placement

# the scan enable switches here: its tree is repaired for slew at the shift constraints
repair_design_nets
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
global_connect
check_placement -verbose

save_stage 7_shift

estimate_parasitics -placement
set prefix $::env(LAYOUT_DIR)/7_shift
report_corners ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
