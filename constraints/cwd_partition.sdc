create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has a typical view only, so it carries twice the variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# a timing view is written with TIMING_VIEW set, since write_timing_model would add the driver to every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lanes, strobes, reset and bist start from spine register b
set spine_inputs [get_ports {lane_* seq_* rst_n tst_bist_start}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# partial sum to the spine partial-sum register, held 30 ps past the clock for that register's hold and skew
set_output_delay {*}$outside -max 500 [get_ports psum_*]
set_output_delay {*}$outside -min -30 [get_ports psum_*]

# test pins
set test_budget [expr {0.4 * $clock_period}]
set test_inputs [get_ports {tst_mode tst_scan_en tst_scan_in* tst_bist_en}]
set test_outputs [get_ports {tst_scan_out* tst_bist_done tst_bist_fail*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
