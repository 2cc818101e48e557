source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1

# the routed repair trims the partitions' clock-pin buffers at the functional constraints, which moves the hold
# requirement of the scan inputs into the partitions; sign-off found three of them up to 3.3 ps short at FF in
# shift, so the hold misses of the shift constraints are repaired once more on extracted wires
set prefix $::env(LAYOUT_DIR)/9_shift
read_corner_libraries
read_db $::env(LAYOUT_DIR)/9_eco.odb
extract_top_parasitics ${prefix}_before.spef
foreach corner [setting TIMING_CORNERS] {
    read_spef -corner [string tolower $corner] ${prefix}_before.spef
}
read_corner_constraints
set_dont_use [setting DONT_USE_CELLS]
report_corners ${prefix}_before.rpt

# a delay cell in front of each partition scan input short of the margin; a general hold repair here also padded
# data paths that the functional constraints need fast
proc pin_hold {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -corner [string tolower [lindex [setting TIMING_CORNERS] end]]]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

global_route -start_incremental -allow_congestion
set made 0
foreach pin [lsort -dictionary [lmap pin [get_pins [setting SHIFT_ECO_PINS]] { get_full_name $pin }]] {
    set slack [pin_hold [get_pins $pin]]
    set added 0
    while {[pin_hold [get_pins $pin]] < [setting SHIFT_ECO_HOLD_MARGIN] && $added < 3} {
        lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] found x y
        insert_buffer -buffer_cell [setting SHIFT_ECO_DELAY_CELL] -load_pins [get_pins $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name shift_hold_$made -net_name shift_hold_net_$made
        estimate_parasitics -placement
        incr made
        incr added
    }
    if {$added} {
        puts [format "shift eco: %s %.1f ps, %.1f ps after %d delay cells" $pin $slack [pin_hold [get_pins $pin]] $added]
    }
}
puts "shift eco: $made delay cells"
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "shift eco route: [detailed_route_num_drvs] violations left"
check_placement -verbose

save_stage 9_shift

extract_top_parasitics ${prefix}.spef
foreach corner [setting TIMING_CORNERS] {
    read_spef -corner [string tolower $corner] ${prefix}.spef
}
report_corners ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
