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

# the sample bus's input registers stand beside their pins in the south strip, so that the bus's budget is spent
# on a delay that holds the paths at the fast corner instead of on the wire to the spine
if {[info exists config(INPUT_REGISTER_PORTS)]} {
    set core [[ord::get_db_block] getCoreArea]
    set moved 0
    foreach port [get_ports [setting INPUT_REGISTER_PORTS]] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            $inst setLocation $x [expr {[$core yMin] + [dbu 1.0]}]
            incr moved
        }
    }
    puts "input registers: $moved placed beside their pins"
}
global_connect

save_stage 5_global
