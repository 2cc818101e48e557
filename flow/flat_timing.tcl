set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions [lmap n {0 1 2 3 4 5 6 7} { string cat u_part $n }]

# inputs: the sign-off runs' netlists and parasitics with the project's constraints, or the hand-off folder alone
#
# FLAT_TOP_NETLIST and FLAT_TOP_SPEF (this corner's) take the top from a layout stage instead, such as the clock
# stage's netlist and placement estimates, beside the partition's sign-off. They come as a pair, since a netlist
# timed with another stage's parasitics would leave its new nets bare.
set name [string tolower $corner]
set stage_inputs [lmap variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : [continue]}
}]
if {[llength $stage_inputs] == 1 || ([llength $stage_inputs] && [info exists ::env(FLAT_HANDOFF)])} {
    error "flat timing: FLAT_TOP_NETLIST and FLAT_TOP_SPEF go together, and never with FLAT_HANDOFF"
}
if {[info exists ::env(FLAT_HANDOFF)]} {
    set handoff $::env(FLAT_HANDOFF)
    set netlists [list $handoff/cwd_partition/cwd_partition.v $handoff/cwd_top/cwd_top.v]
    set top_parasitics $handoff/cwd_top/cwd_top.spef
    set instance_parasitics [lmap instance $partitions { string cat $handoff/cwd_top/$instance.spef }]
    set constraints $handoff/cwd_top/cwd_top_${mode}_$name.sdc
} else {
    set partition_out $::env(FLAT_PARTITION_OUT)
    if {[llength $stage_inputs]} {
        lassign $stage_inputs top_netlist top_parasitics
    } else {
        set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
        set top_parasitics $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
    }
    set netlists [list $partition_out/layout/final.v $top_netlist]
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

# clock figures: each partition's clock pin, its port registers and the top's registers at its budgeted pins,
# then the top's input registers and all of its own
#
# the arrivals are read as properties because report_arrival took 8 s for the top's 6,000 registers. They are the
# same early and late arrivals of the rising edge, derates included.
proc arrival {clock_pin} {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {!([string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6)} {
        error "flat timing: no clock arrival at [get_full_name $clock_pin]"
    }
    expr {($early + $late) / 2}
}

proc figures {times} {
    format "count %d mean %.1f min %.1f max %.1f" [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ne "fakeram_256x128"} {
        dict set flops [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
    }
}

# the flip-flops among the pins' instances, on the partition's side or on the top's
proc flops_of {pins side} {
    set names {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::flops $name] && [regexp {^u_part[0-7]/} $name] == ($side eq "partition")} {
            lappend names $name
        }
    }
    lsort -unique $names
}

proc budgeted_pins {instance patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $instance/$pattern]
        if {![llength $found]} {
            error "flat timing: no pin $instance/$pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}

# the memory-test link's done and fail pins are held by the test pins' budget and stay out
set budgeted_inputs {rst_n lane_data[*] lane_valid lane_cfg seq_frame seq_beam[*] seq_start tst_bist_start}
set budgeted_outputs {psum_data[*] psum_valid psum_reply}
set clock_lines {}
set register_lines {}
foreach instance $partitions {
    set inputs [budgeted_pins $instance $budgeted_inputs]
    set outputs [budgeted_pins $instance $budgeted_outputs]
    set port_registers [lsort -unique [concat [flops_of [get_fanout -from $inputs -endpoints_only] partition] \
        [flops_of [get_fanin -to $outputs -startpoints_only] partition]]]
    set boundary_registers [lsort -unique [concat [flops_of [get_fanin -to $inputs -startpoints_only] top] \
        [flops_of [get_fanout -from $outputs -endpoints_only] top]]]
    if {![llength $port_registers] || ![llength $boundary_registers]} {
        error "flat timing: $instance has [llength $port_registers] port registers and [llength $boundary_registers]\
            top registers at its budgeted pins"
    }
    set clock_pin [get_pins $instance/clk]
    lappend clock_lines [format "pin %s arrival %.1f slew %.1f" $instance [arrival $clock_pin] \
        [get_property $clock_pin slew_max_rise]]
    lappend clock_lines "registers $instance [figures [lmap name $port_registers { arrival [dict get $flops $name] }]]"
    set times {}
    foreach name $boundary_registers {
        lappend times [arrival [dict get $flops $name]]
        lappend register_lines [format "boundary register %s %s arrival %.1f" $name $instance [lindex $times end]]
    }
    lappend clock_lines "boundary $instance [figures $times]"
}

set input_registers [flops_of [get_fanout -from [get_ports sb_*] -endpoints_only] top]
if {![llength $input_registers]} {
    error "flat timing: no top register behind the sample bus"
}
lappend clock_lines "input [figures [lmap name $input_registers { arrival [dict get $flops $name] }]]"

# spare flip-flops that no change has used have no clock
set times {}
dict for {name clock_pin} $flops {
    if {[regexp {^u_part[0-7]/} $name]} continue
    if {[string match spare_* $name] && ![llength [get_property $clock_pin clocks]]} continue
    lappend times [arrival $clock_pin]
}
if {![llength $times]} {
    error "flat timing: no top register"
}
lappend clock_lines [format "top count %d mean %.1f" [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

set handle [open $report_path a]
puts $handle "\n== clock figures\nclock figures corner $corner"
puts $handle [join [concat $clock_lines $register_lines] \n]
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

# the memory-test select: each partition registers it, so the tst_bist_en pin, freed from case analysis, must reach
# no SRAM pin; a path from the pin would switch a macro before the accesses under way have completed
set select_ok 1
if {$mode eq "bist"} {
    unset_case_analysis [get_ports tst_bist_en]
    set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
    set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
    if {[llength $srams] != 40} {
        error "flat timing: [llength $srams] SRAMs found, not 40"
    }
    with_output_to_variable text [list report_checks -path_delay max -from [get_ports tst_bist_en] -to $sram_pins \
        -format full -digits 1]
    if {[regexp {(-?[0-9.]+)\s+data arrival time} $text -> select_arrival]} {
        set select_ok 0
        set select_line [format "bist select: tst_bist_en reaches an SRAM pin (arrival %.1f ps) FAIL" $select_arrival]
    } elseif {[regexp {No paths found} $text]} {
        set select_line [format "bist select: no path from tst_bist_en to the pins of %d SRAMs PASS" [llength $srams]]
    } else {
        error "flat timing: the search for paths from tst_bist_en to the SRAM pins gave neither a path nor none"
    }
    set_case_analysis 1 [get_ports tst_bist_en]
    set handle [open $report_path a]
    puts $handle "\n== memory-test select, tst_bist_en freed from case analysis\n$text\n$select_line"
    close $handle
    puts $select_line
}

# rst_n in scan mode: a tester input, timed both ways to the reset distribution register
set reset_ok 1
if {$mode eq "shift"} {
    set slacks [reset_slacks]
    set figures {}
    foreach {check name} {max setup min hold} {
        set slack [dict get $slacks $check]
        if {$slack eq ""} {
            set reset_ok 0
            lappend figures "$name unchecked"
        } else {
            lappend figures [format "%s %.1f" $name $slack]
        }
    }
    set reset_line "shift reset: rst_n to [dict get $slacks pin], [join $figures {, }] [expr {$reset_ok ? "PASS" : "FAIL"}]"
    set handle [open $report_path a]
    puts $handle "\n== reset from the tester\n$reset_line"
    close $handle
    puts $reset_line
}

set verdict [expr {min($setup, $hold, $boundary_setup, $boundary_hold) < 0 || $bare || !$select_ok || !$reset_ok ? "FAIL" : "PASS"}]
set summary [format "%-6s %-3s setup %7.1f tns %8.1f  hold %6.1f tns %8.1f  boundary setup %7.1f hold %6.1f  %s" \
    $mode $corner $setup $setup_tns $hold $hold_tns $boundary_setup $boundary_hold $verdict]
set handle [open $report_path a]
puts $handle "\n== summary\n$summary\n$ports"
close $handle
puts $summary
puts $ports

# a placed top is judged on its clock, not its slack. FLAT_ALLOW_VIOLATIONS=1 keeps the verdict in the report but
# ends the session with 0 when slack failed it, or nets without parasitics that a tie cell or case analysis holds
# constant, since placement estimates leave those out. Any other bare net still fails.
if {$verdict ne "PASS" && [info exists ::env(FLAT_ALLOW_VIOLATIONS)] && $::env(FLAT_ALLOW_VIOLATIONS) eq "1"} {
    set varying 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
            continue
        }
        if {![llength $pin] && [llength [get_ports -quiet $name]]} {
            set pin [sta::find_pin $name]
        }
        if {![llength $pin] || [sta::pin_sim_logic_value $pin] ni {0 1}} {
            incr varying
        }
    }
    puts "flat timing: [expr {$bare - $varying}] of $bare loaded nets without parasitics are held constant"
    if {!$varying && $select_ok && $reset_ok} {
        exit 0
    }
}
if {$verdict ne "PASS"} {
    exit 1
}
