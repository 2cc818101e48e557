source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock_report.tcl]
set ::clock_tree_built 1
load_corner_stage 9_shift

# every row filled, so that each n-well reaches a tap
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# static drop of each rail from the bump pads, with the mesh layers' resistance that the platform leaves out
set_layer_rc -layer M8 -resistance [setting PDN_M8_RC]
set_layer_rc -layer M9 -resistance [setting PDN_M9_RC]
set report [open $::env(LAYOUT_DIR)/final_ir.rpt w]
foreach {net volts} [list VDD [setting SUPPLY_VOLTS] VSS 0] {
    exec python3 [file join [file dirname [info script]] top_bumps.py] --def $::env(LAYOUT_DIR)/final.def \
        --settings {*}$::env(DESIGN_CONFIG) $::env(STAGE_CONFIG) --vsrc $net $volts > $::env(LAYOUT_DIR)/final_$net.vsrc
    with_output_to_variable text {analyze_power_grid -net $net -corner [string tolower [lindex [setting TIMING_CORNERS] 0]] \
        -vsrc $::env(LAYOUT_DIR)/final_$net.vsrc}
    puts $report $text
}
close $report

# extraction drops the router's patches, so it comes after the database is written
set prefix $::env(LAYOUT_DIR)/final
extract_top_parasitics ${prefix}.spef
foreach corner [setting TIMING_CORNERS] {
    read_spef -corner [string tolower $corner] ${prefix}.spef
}
report_corners ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_partition_clock ${prefix}_clock.rpt

