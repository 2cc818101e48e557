source [file join [file dirname [info script]] load.tcl]
load_stage [expr {[info exists ::env(PLACE_FROM)] ? $::env(PLACE_FROM) : "5_global"}]
unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]

# a port that switches in some mode must meet a buffer first
if {[info exists config(BUFFER_PORTS)] && [setting BUFFER_PORTS]} {
    buffer_ports -buffer_cell [setting PORT_BUFFER_CELL]
}

estimate_parasitics -placement
repair_design_nets
repair_timing -setup -setup_margin 20

# the repair can take out a buffer that stood alone behind a port, which buffer_ports then left unbuffered
buffer_bare_ports [setting PORT_BUFFER_CELL]
detailed_placement
global_connect
check_placement -verbose

save_stage 6_place
write_verilog $::env(LAYOUT_DIR)/6_place.v

# report in functional mode, with ideal clocks
set_case_analysis 0 [get_ports [setting TEST_CONTROL_PORTS]]
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/6_place_timing.rpt
set handle [open $report w]
puts $handle "worst setup slack: [format %.1f [sta::worst_slack -max]]"
puts $handle "total negative slack: [format %.1f [sta::total_negative_slack -max]]"
puts $handle "setup violations: [sta::endpoint_violation_count max]"
close $handle
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
