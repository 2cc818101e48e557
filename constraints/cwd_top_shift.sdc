set clock_period 10000

# scan mode, with the shift enable left free so that shift, capture and its own switch are all timed
set_case_analysis 1 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_bist_en]

# rst_n from the tester or through the synchronizer
set reset_from_tester 1

source [file join [file dirname [info script]] cwd_top.sdc]
