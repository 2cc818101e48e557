set clock_period 1000

# functional mode holds every test control inactive
set_case_analysis 0 [get_ports {tst_mode tst_scan_en tst_bist_en}]

source [file join [file dirname [info script]] cwd_top.sdc]
