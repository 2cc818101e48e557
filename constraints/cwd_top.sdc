create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample bus, south edge
set_input_delay {*}$outside -max 650 [get_ports sb_*]
set_input_delay {*}$outside -min 0 [get_ports sb_*]

# doppler output, east edge
set_input_delay {*}$outside -max 450 [get_ports dop_ready]
set_input_delay {*}$outside -min 0 [get_ports dop_ready]
set_output_delay {*}$outside -max 450 [get_ports {dop_i* dop_q* dop_reply dop_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dop_i* dop_q* dop_reply dop_valid}]

# test pins, west edge
set test_budget [expr {0.4 * $clock_period}]
set test_inputs [get_ports {tst_mode tst_scan_en tst_scan_in* tst_bist_en}]
set test_outputs [get_ports {tst_scan_out* tst_bist_done tst_bist_pass}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# reset, west edge
if {$reset_from_tester} {
    # in scan mode rst_n bypasses the synchronizer into the distribution register and is driven in step with clk
    set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    # only the synchronizer samples rst_n, and it resolves a change at any time, so the paths are bounded by a
    # maximum delay and have no hold check
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
