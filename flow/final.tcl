source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
set ::clock_tree_built 1
load_corner_stage 9_route

# every row filled, so that each n-well reaches a tap
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# extraction drops the router's patches, so it comes after the database is written
set prefix $::env(LAYOUT_DIR)/final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${prefix}.spef
foreach corner [setting TIMING_CORNERS] {
    read_spef -corner [string tolower $corner] ${prefix}.spef
}
report_corners ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_clock_latency -clocks clk > ${prefix}_clock.rpt
set handle [open ${prefix}_clock.rpt a]
report_sram_clock $handle
close $handle
