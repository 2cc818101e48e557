source [file join [file dirname [info script]] load.tcl]
load_stage 4_regions

# test controls are freed so that scan-enable, bypass and bist paths are placed for timing as well
unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]

set options {}
if {[setting GPL_TIMING_DRIVEN]} {
    lappend options -timing_driven
}
if {[info exists config(GPL_ROUTABILITY_DRIVEN)] && [setting GPL_ROUTABILITY_DRIVEN]} {
    lappend options -routability_driven
}
global_placement {*}$options -density [setting PLACE_DENSITY]
global_connect

save_stage 5_global
