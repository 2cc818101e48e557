set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP_OUT)
set partition_out $::env(FLAT_PARTITION_OUT)
set report_path $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions [lmap n {0 1 2 3 4 5 6 7} { string cat u_part $n }]

# inputs: the sign-off runs' netlists and parasitics with the project's constraints, or the hand-off folder alone
set name [string tolower $corner]
if {[info exists ::env(FLAT_HANDOFF)]} {
    set handoff $::env(FLAT_HANDOFF)
    set netlists [list $handoff/cwd_partition/cwd_partition.v $handoff/cwd_top/cwd_top.v]
    set top_parasitics $handoff/cwd_top/cwd_top.spef
    set instance_parasitics [lmap instance $partitions { string cat $handoff/cwd_top/$instance.spef }]
    set constraints $handoff/cwd_top/cwd_top_${mode}_$name.sdc
} else {
    set netlists [list $partition_out/layout/final.v $top_out/layout/final.v]
    set top_parasitics $top_out/parasitics/$corner.spef
    set instance_parasitics [lrepeat [llength $partitions] $partition_out/parasitics/$corner.spef]
    set constraints constraints/cwd_top_$mode.sdc
}
foreach path [concat $netlists $top_parasitics $instance_parasitics $constraints] {
    if {![file readable $path]} {
        error "flat timing: missing $path"
    }
}

source [file join [file dirname [info script]] timing_session.tcl]
read_timing_libraries $corner [file dirname $report_path]/liberty_$corner

# both levels, linked
foreach path $netlists {
    read_verilog $path
}
link_design cwd_top

# parasitics, the partition's once for each copy
read_spef $top_parasitics
foreach instance $partitions path $instance_parasitics {
    read_spef -path $instance $path
}

# port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off, so the
# partitions' registers are hidden from the constraints' helper while the constraints are read
rename all_registers all_registers_flat
proc all_registers {args} {
    set kept {}
    foreach object [all_registers_flat {*}$args] {
        if {![string match u_part* [get_full_name $object]]} {
            lappend kept $object
        }
    }
    return $kept
}
set ::clock_tree_built 1
read_sdc $constraints
if {[llength [info commands at_mean_arrival]]} {
    set reference [at_mean_arrival clk]
}
rename all_registers {}
rename all_registers_flat all_registers

# the port loads are set by the constraints after the top's parasitics, which are read again so that they count
read_spef $top_parasitics

# the sram has a typical view only and carries twice the variation, as in the partition's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# the partitions' own pins, which every boundary path passes
set boundary {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend boundary $pin
        }
    }
}

# report sections, each of which must hold a path
set handle [open $report_path w]
puts $handle "flat timing of cwd_top, mode $mode, corner $corner"
puts $handle "netlists: [join $netlists {, }]"
puts $handle "boundary pins: [llength $boundary]"

proc section {handle title command} {
    with_output_to_variable text $command
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        close $handle
        error "flat timing: the section '$title' holds no path"
    }
    puts $handle "\n== $title\n$text"
}

section $handle "setup, worst path" {report_checks -path_delay max -format full_clock_expanded -digits 1}
section $handle "hold, worst path" {report_checks -path_delay min -format full_clock_expanded -digits 1}
section $handle "setup, 10 worst boundary paths" [list report_checks -path_delay max -through $boundary \
    -group_path_count 10 -endpoint_path_count 1 -digits 1]
section $handle "hold, 10 worst boundary paths" [list report_checks -path_delay min -through $boundary \
    -group_path_count 10 -endpoint_path_count 1 -digits 1]

# every loaded net must carry parasitics, and only unused outputs (a full adder's CON) may go without
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
        incr bare
    }
}
puts $handle "\n== parasitics\n[lindex [split $annotation \n] 0]\nloaded nets without parasitics: $bare"
close $handle

# clock arrival at the registers on functional boundary paths, on each side of the boundary
proc arrival {clock_pin} {
    lassign [clock_arrival_edges $clock_pin] early late
    expr {($early + $late) / 2}
}

set functional [lsearch -all -inline -not -regexp [lmap pin $boundary { get_full_name $pin }] {/(clk|tst_scan_in.*|tst_scan_out.*|tst_mode|tst_scan_en)$}]
set instances [dict create]
foreach pin [concat [get_fanin -to [get_pins $functional] -startpoints_only] \
                 [get_fanout -from [get_pins $functional] -endpoints_only]] {
    if {![$pin is_top_level_port]} {
        dict set instances [get_full_name [$pin instance]] [$pin instance]
    }
}
set sides [dict create top {} partition {}]
dict for {name instance} $instances {
    set clock_pin [$instance find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    dict lappend sides [expr {[string match u_part* $name] ? "partition" : "top"}] [arrival $clock_pin]
}
set handle [open $report_path a]
puts $handle "\n== clock at the boundary registers"
dict for {side times} $sides {
    if {![llength $times]} {
        close $handle
        error "flat timing: no $side register on a boundary path"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "boundary clock %-9s registers %4d  insertion min %6.1f mean %6.1f max %6.1f" $side \
        [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $handle

# summary in ps
proc worst_through {check pins} {
    set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "flat timing: no $check path through the boundary"
    }
    sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set boundary_setup [worst_through max $boundary]
set boundary_hold [worst_through min $boundary]

set ports [port_summary $mode $corner]

# the register that the budgets counted from, and its arrivals
if {[info exists reference]} {
    write_reference_arrival [file rootname $report_path].arrival $reference
}

# the memory-test select: case analysis holds tst_bist_en in every mode, so its way to the 40 collars' muxes is
# timed nowhere else; freed here, its latest arrival at an SRAM pin must come within the cycles that the controller
# waits before the engines start (FLAT_SELECT_CYCLES, 64 by the specification)
set select_ok 1
if {$mode eq "bist"} {
    set cycles [expr {[info exists ::env(FLAT_SELECT_CYCLES)] ? $::env(FLAT_SELECT_CYCLES) : 64}]
    set period [get_property [get_clocks clk] period]
    set select_limit [expr {$cycles * $period}]
    unset_case_analysis [get_ports tst_bist_en]
    set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
    set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
    if {[llength $srams] != 40} {
        error "flat timing: [llength $srams] SRAMs found, not 40"
    }
    with_output_to_variable text [list report_checks -path_delay max -from [get_ports tst_bist_en] -to $sram_pins \
        -format full -digits 1]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> select_arrival]} {
        error "flat timing: no path from tst_bist_en to an SRAM pin"
    }
    set select_ok [expr {$select_arrival <= $select_limit}]
    set select_line [format "bist select: latest arrival at an SRAM pin %.1f ps, limit %.1f ps (%d cycles), %d SRAMs %s" \
        $select_arrival $select_limit $cycles [llength $srams] [expr {$select_ok ? "PASS" : "FAIL"}]]
    set handle [open $report_path a]
    puts $handle "\n== memory-test select, freed from case analysis\n$text\n$select_line"
    close $handle
    puts $select_line
}

set verdict [expr {min($setup, $hold, $boundary_setup, $boundary_hold) < 0 || $bare || !$select_ok ? "FAIL" : "PASS"}]
set summary [format "%-6s %-3s setup %7.1f tns %8.1f  hold %6.1f tns %8.1f  boundary setup %7.1f hold %6.1f  %s" \
    $mode $corner $setup $setup_tns $hold $hold_tns $boundary_setup $boundary_hold $verdict]
set handle [open $report_path a]
puts $handle "\n== summary\n$summary\n$ports"
close $handle
puts $summary
puts $ports
if {$verdict ne "PASS"} {
    exit 1
}
