set clock_period 1000

# memory test selects the bist side of every collar, with scan held off
set_case_analysis 0 [get_ports {tst_mode tst_scan_en}]
set_case_analysis 1 [get_ports tst_bist_en]

# rst_n from the tester or through the synchronizer
set reset_from_tester 0

source [file join [file dirname [info script]] cwd_top.sdc]
