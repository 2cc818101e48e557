source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
load_corner_stage 6_place

# register tree, with the srams hung on earlier points of it afterwards
sram_clock_detach
clock_tree_synthesis -max_skew [setting CTS_MAX_SKEW] -sink_clustering_size [setting CTS_CLUSTER_SIZE]

# a top that keeps its routed tree is balanced to the released partition's register arrival, which the new tree must
# then keep; a top laid out again is balanced to the arrival that the partition's sign-off gives (the clock table)
estimate_parasitics -placement
set mean [register_mean_arrival]
set target [setting CLOCK_LATENCY_TARGET]
if {$target eq ""} {
    puts [format "clock tree: registers' mean %.1f ps" $mean]
} else {
    puts [format "clock tree: registers' mean %.1f ps, target %.1f ps" $mean $target]
    if {abs($mean - $target) > [setting CLOCK_LATENCY_TOLERANCE]} {
        error "clock tree: the registers' mean arrival is $mean ps, not within [setting CLOCK_LATENCY_TOLERANCE] ps of $target ps"
    }
}
sram_clock_attach

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
global_connect
check_placement -verbose

save_stage 7_cts

set prefix $::env(LAYOUT_DIR)/7_cts
estimate_parasitics -placement
report_corners ${prefix}_timing.rpt
report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_clock_latency -clocks clk > ${prefix}_clock.rpt
set handle [open ${prefix}_clock.rpt a]
report_sram_clock $handle
close $handle
