source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock_report.tcl]
source [file join [file dirname [info script]] top_partition_clock.tcl]
source [file join [file dirname [info script]] top_clock_branches.tcl]
source [file join [file dirname [info script]] partition_delay.tcl]
load_corner_stage 6_stitch

# branch registers: each partition's boundary registers and the sample bus's input registers
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting MACRO_MASTER]" *] { get_full_name $cell }]]
set boundary [dict create]
set taken {}
foreach partition $partitions {
    set names {}
    foreach name [boundary_registers $partition] {
        if {$name in $taken} {
            puts "clock branches: $name reaches more than one partition and stays on the first one's branch"
            continue
        }
        lappend names $name
        lappend taken $name
    }
    dict set boundary $partition $names
}
set inputs [lmap name [input_registers] { expr {$name in $taken ? [continue] : $name} }]
clock_detach [concat $taken $inputs]
puts "clock branches: [llength $taken] boundary registers, [llength $inputs] input registers off the tree"

# main tree; the partitions' clock pins are sinks with the insertion delay of their views
clock_tree_synthesis -buf_list [setting CTS_BUF_LIST] -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE]
set main_tree [lmap name [flop_names] { expr {$name in $taken || $name in $inputs ? [continue] : $name} }]

# the input branch hangs at the deepest net of the clock's own polarity that feeds half or more of the south strip's
# own registers (its units' registers other than the input registers), so that the two share most of their tree, or
# higher on that net's chain where the branch would be late
set chains {}
foreach name $main_tree {
    foreach unit [setting SOUTH_STRIP_UNITS] {
        if {[string match $unit* $name]} {
            lappend chains [lreverse [clock_ancestors [clock_pin $name]]]
        }
    }
}
if {![llength $chains]} {
    error "clock branches: no register in the south strip"
}
set south_net ""
set south_count 0
for {set level 0} {1} {incr level} {
    set counts [dict create]
    foreach chain $chains {
        set net [lindex $chain $level]
        if {$net ne ""} {
            dict incr counts $net
        }
    }
    set best ""
    set most 0
    foreach net [lsort [dict keys $counts]] {
        if {[dict get $counts $net] > $most} {
            set best $net
            set most [dict get $counts $net]
        }
    }
    if {2 * $most < [llength $chains]} break
    if {![clock_net_inverted $best]} {
        set south_net $best
        set south_count $most
    }
}
puts "clock branches: [llength $chains] south strip registers, $south_count of them below $south_net, where the input branch hangs"

# heads: each partition's pin on a tap of its own, its boundary registers below the same tap, the input
# registers below the south strip's branch point
set heads {}
set taps [dict create]
foreach partition $partitions {
    set pin [get_pins $partition/clk]
    set location [pin_location $pin]
    dict set taps $partition [branch_buffer $pin $location clkbuf_tap_$partition]
    set node [get_full_name [get_nets -of_objects $pin]]
    set head clkbuf_boundary_$partition
    lappend heads [branch_head $node [dict get $boundary $partition] $location $head]
}
set driver [lindex [get_pins -of_objects [get_nets $south_net] -filter "direction == output"] 0]
set input_location [pin_location $driver]
lappend heads [branch_head $south_net $inputs $input_location clkbuf_input]
clock_tree_synthesis -clk_nets $heads -buf_list [setting BRANCH_TREE_CELLS] -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE]
estimate_parasitics -placement

# taps: each partition's port registers to the main tree's mean
set main_mean [dict create]
foreach corner [corner_names] {
    dict set main_mean $corner [mean_arrival $corner $main_tree]
}
puts "clock branches: main tree mean [join [lmap {corner value} $main_mean { format "%s %.1f ps" $corner $value }] {, }]"
proc tap_errors {partition} {
    set errors [dict create]
    foreach corner [corner_names] {
        dict set errors $corner [expr {[partition_registers $corner $partition] - [dict get $::main_mean $corner]}]
    }
    return $errors
}
foreach partition $partitions {
    set tap [dict get $taps $partition]
    set raised [tap_raise $tap [list tap_errors $partition]]
    lassign [branch_stages $tap [pin_location [get_pins $tap/A]] \
        [list tap_errors $partition] clkbuf_tapdelay_$partition] added errors
    puts [format "clock branches: %s tap raised %d levels, %d delay stages, port registers %s from the main tree" \
        $partition $raised $added [join [lmap {corner value} $errors { format "%s %+.1f ps" $corner $value }] {, }]]
}

# branches: boundary registers to their partition's port registers
foreach partition $partitions {
    set head clkbuf_boundary_$partition
    lassign [branch_stages $head [pin_location [get_pins $head/A]] \
        [list branch_errors $partition [dict get $boundary $partition]] clkbuf_branch_$partition] added errors
    puts [format "clock branches: %s boundary branch of %d stages, %d registers %s from the port registers" \
        $partition $added [llength [dict get $boundary $partition]] \
        [join [lmap {corner value} $errors { format "%s %+.1f ps" $corner $value }] {, }]]
}

# input registers to the top registers' mean
set top_mean [dict create]
foreach corner [corner_names] {
    dict set top_mean $corner [mean_arrival $corner [concat $main_tree $taken]]
}
proc input_errors {} {
    set errors [dict create]
    foreach corner [corner_names] {
        dict set errors $corner [expr {[mean_arrival $corner $::inputs] - [dict get $::top_mean $corner]}]
    }
    return $errors
}
# the branch's head moves up the south strip's chain while the input registers are late at the slow corner, since
# the branch itself spans the sample bus's pins; the delay stages take it back to the target
set raised [tap_raise clkbuf_input input_errors]
lassign [branch_stages clkbuf_input $input_location input_errors clkbuf_inputdelay] added errors
puts [format "clock branches: input branch raised %d levels, %d delay stages, input registers %s from the top registers" \
    $raised $added [join [lmap {corner value} $errors { format "%s %+.1f ps" $corner $value }] {, }]]
port_register_align

# the sample bus's hold: delay cells in front of each input register until the path holds at the fast corner by
# INPUT_HOLD_SLACK, so that the general repair's margin pads none of these paths; the setup repair would take them
# out again, so they are fixed
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement
set fast [lindex [corner_names] end]
set delays 0
foreach pin [get_fanout -from [get_ports [setting INPUT_BRANCH_PORTS]] -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set location [pin_location $pin]
    for {set count 0} {$count < [setting INPUT_HOLD_MAX_CELLS]} {incr count} {
        set paths [find_timing_paths -path_delay min -scenes $fast -to $pin]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= [setting INPUT_HOLD_SLACK]} break
        set made [insert_buffer -buffer_cell [setting INPUT_HOLD_CELL] -load_pins $pin -location $location \
            -buffer_name input_hold_$delays -net_name input_hold_net_$delays]
        set_dont_touch $made
        incr delays
    }
}
estimate_parasitics -placement
puts "input hold: $delays delay cells"
detailed_placement

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_corner_constraints
estimate_parasitics -placement
set prefix $::env(LAYOUT_DIR)/7_cts
report_clock_figures ${prefix}_clock_built.rpt

repair_design_nets
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
detailed_placement
global_connect
check_placement -verbose

save_stage 7_cts
write_verilog ${prefix}.v

# the placement estimates, for flat timing of the placed design
estimate_parasitics -placement -spef_file ${prefix}.spef
report_corners ${prefix}_timing.rpt
report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> ${prefix}_timing.rpt
report_clock_figures ${prefix}_clock.rpt
