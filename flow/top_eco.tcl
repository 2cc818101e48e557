source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock_report.tcl]
source [file join [file dirname [info script]] top_partition_clock.tcl]
source [file join [file dirname [info script]] top_clock_branches.tcl]
source [file join [file dirname [info script]] partition_delay.tcl]
set ::clock_tree_built 1

# the last setup and hold misses are repaired on the routed database with extracted wires: the repair before
# routing estimated them from global routes, which left the sample-bus input paths with more hold buffers than
# the extracted wires ask for
set prefix $::env(LAYOUT_DIR)/9_eco
proc extracted {prefix} {
    extract_top_parasitics ${prefix}.spef
    foreach corner [setting TIMING_CORNERS] {
        read_spef -corner [string tolower $corner] ${prefix}.spef
    }
}

# the constraints come after the parasitics, so that the port budgets count from the mean clock arrival on
# extracted wires, as in sign-off; read before them, the budgets started up to 15 ps early
read_corner_libraries
read_db $::env(LAYOUT_DIR)/9_route.odb
extracted ${prefix}_before
read_corner_constraints
set_dont_use [setting DONT_USE_CELLS]
report_corners ${prefix}_before.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_before.rpt

# hold buffers that the extracted wires no longer need: on each path short of the setup margin, buffers of a
# single-load chain go while the end's hold slack at the fast corner stays above the hold margin
proc single_load {pin} {
    expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1}
}

proc trim_hold_buffers {setup_margin hold_margin} {
    set slow [string tolower [lindex [setting TIMING_CORNERS] 0]]
    set fast [string tolower [lindex [setting TIMING_CORNERS] end]]
    set chosen {}
    foreach end [find_timing_paths -path_delay max -corner $slow -slack_max $setup_margin -group_path_count 2000 \
                     -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        set hold [find_timing_paths -path_delay min -corner $fast -to $endpoint]
        if {![llength $hold]} continue
        set spare [expr {[get_property $hold slack] - $hold_margin}]
        set arrival [dict create]
        foreach point [get_property $hold points] {
            dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
        }

        # only buffers from which every later net on the path has one load, so that no other end loses hold
        set points [get_property $end points]
        set shared 0
        set candidates {}
        for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
            set pin [get_property [lindex $points $index] pin]
            if {[get_property $pin direction] ne "output"} continue
            if {![single_load $pin]} {
                set shared 1
            }
            if {!$shared && [regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> instance]} {
                lappend candidates $instance
            }
        }
        foreach instance $candidates {
            if {$instance in $chosen || ![dict exists $arrival $instance/A] || ![dict exists $arrival $instance/Y]} continue
            set delay [expr {[dict get $arrival $instance/Y] - [dict get $arrival $instance/A] + 1.0}]
            if {$delay > $spare} break
            set spare [expr {$spare - $delay}]
            lappend chosen $instance
        }
    }
    if {[llength $chosen]} {
        remove_buffers {*}$chosen
    }
    puts "eco: [llength $chosen] hold buffers taken out"
    return [llength $chosen]
}

global_route -start_incremental -allow_congestion

# the branches again on extracted wires, which put the boundary registers up to 14 ps further ahead of their
# partitions at SS than the placement estimates did
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting MACRO_MASTER]" *] { get_full_name $cell }]]
foreach partition $partitions {
    set registers [boundary_registers $partition]
    set cells [get_cells -quiet [list clkbuf_branch_${partition}_* clkbuf_boundary_$partition \
        clkbuf_0_clkbuf_boundary_${partition}_out]]
    set errors [branch_resize [lmap cell $cells { get_full_name $cell }] [list branch_errors $partition $registers] \
        [setting BRANCH_RESIZE_ROUNDS]]
    puts [format "clock branches: %s boundary registers %s from the port registers" $partition \
        [join [lmap {corner value} $errors { format "%s %+.1f ps" $corner $value }] {, }]]
}
set inputs [input_registers]
set top_mean [dict create]
foreach corner [corner_names] {
    dict set top_mean $corner [mean_arrival $corner [flop_names]]
}
proc input_errors {} {
    set errors [dict create]
    foreach corner [corner_names] {
        dict set errors $corner [expr {[mean_arrival $corner $::inputs] - [dict get $::top_mean $corner]}]
    }
    return $errors
}
set cells [get_cells -quiet {clkbuf_inputdelay_* clkbuf_input clkbuf_0_clkbuf_input_out}]
# the input branch's two corners can stand on either side of its target, where only a pair of swaps helps
set errors [branch_resize [lmap cell $cells { get_full_name $cell }] input_errors [setting BRANCH_RESIZE_ROUNDS] 0 1]
puts [format "clock branches: input registers %s from the top registers" \
    [join [lmap {corner value} $errors { format "%s %+.1f ps" $corner $value }] {, }]]
trim_input_delays [setting ECO_INPUT_HOLD_SLACK]

trim_hold_buffers [setting ECO_SETUP_MARGIN] [setting ECO_HOLD_MARGIN]
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]

# slew on the test controls' trees, which case analysis would hide: the scan enable's tree came out of routing
# up to 37 ps over the limit
set held [get_ports [setting ECO_FREED_PORTS]]
unset_case_analysis $held
repair_design_nets
set_case_analysis 0 $held
buffer_bare_ports [setting PORT_BUFFER_CELL]
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "eco route: [detailed_route_num_drvs] violations left"
check_placement -verbose

save_stage 9_eco

extracted ${prefix}

# a second round on the routed wires: the branches' resizing and the routing can leave a sample-bus path short of
# the setup margin whose hold buffers were judged before them (sb_cfg, 0.2 ps short in sign-off, 52 ps of hold)
global_route -start_incremental -allow_congestion
set trimmed [trim_hold_buffers [setting ECO_SETUP_MARGIN] [setting ECO_HOLD_MARGIN]]
global_route -end_incremental -allow_congestion
if {$trimmed} {
    detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
    puts "eco second route: [detailed_route_num_drvs] violations left"
    save_stage 9_eco
    extracted ${prefix}
}
report_corners ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
