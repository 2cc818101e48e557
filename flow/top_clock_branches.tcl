# midpoint of early and late clock arrival at one corner, as the sign-off's flat timing takes it
proc corner_arrival {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

proc corner_slew {corner pin} {
    with_output_to_variable text {report_checks -path_delay max -scenes $corner -through $pin -fields slew -digits 3 \
        -format full_clock_expanded}
    set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
    if {![regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\[-0-9.\]+ \[\\^v\] $name " $text -> slew]} {
        error "no slew at [get_full_name $pin] at $corner"
    }
    return $slew
}

proc corner_names {} {
    lmap corner [setting TIMING_CORNERS] { string tolower $corner }
}

# register clock pins by instance name without escapes, found once: a lookup by name searches every pin of the
# design
proc clock_pin {name} {
    if {![info exists ::clock_pins]} {
        set ::clock_pins [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
            dict set ::clock_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
        }
    }
    if {$name ne ""} {
        dict get $::clock_pins [string map {\\ {}} $name]
    }
}

proc mean_arrival {corner names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [corner_arrival $corner [clock_pin $name]]}]
    }
    expr {$total / [llength $names]}
}

# registers on the partition's budgeted pins, the top's side of them
proc boundary_registers {partition} {
    set inputs {}
    foreach pattern [setting BOUNDARY_INPUT_PINS] {
        lappend inputs {*}[get_pins -quiet $partition/$pattern]
    }
    set outputs {}
    foreach pattern [setting BOUNDARY_OUTPUT_PINS] {
        lappend outputs {*}[get_pins -quiet $partition/$pattern]
    }
    set names {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
        if {[$pin is_top_level_port]} continue
        set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {![string match u_part* $name]} {
            lappend names $name
        }
    }
    lsort -unique $names
}

proc input_registers {} {
    set names {}
    foreach pin [get_fanout -from [get_ports [setting INPUT_BRANCH_PORTS]] -endpoints_only] {
        if {![$pin is_top_level_port]} {
            lappend names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    lsort -unique $names
}

# registers that the branches take are off the clock while the tree is built, and each must be on the clock net
# itself, since a register behind a gate cannot leave it
proc clock_detach {names} {
    foreach name $names {
        set net [get_nets -of_objects [clock_pin $name]]
        if {[get_full_name $net] ne "clk"} {
            error "$name is clocked by [get_full_name $net], not by clk"
        }
        disconnect_pin $net [clock_pin $name]
    }
}

proc flop_names {} {
    clock_pin {}
    lmap name [dict keys $::clock_pins] {
        expr {[string match [setting SPARE_PREFIX]* $name] || [string match u_part* $name] ? [continue] : $name}
    }
}

# the net that drives a pin, and the chain of nets above it to the clock port
# a clock net whose way from the root passes an odd number of inverting cells; the tree builder may use inverters,
# and a branch hung there would clock its registers on the other edge
proc clock_net_inverted {name} {
    set inverted 0
    set net [[ord::get_db_block] findNet $name]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match INV* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return $inverted
}

proc clock_ancestors {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        lappend chain [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return $chain
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [microns $x] [microns $y]
}

# a buffer of the branch cell between a net and the loads given, at a place in microns
proc branch_buffer {loads location name} {
    set made [insert_buffer -buffer_cell [setting BRANCH_BUFFER] -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
    get_full_name $made
}

proc branch_head {net names location name} {
    set master [setting BRANCH_BUFFER]
    make_instance $name [get_lib_cells */$master]
    make_net ${name}_out
    connect_pin $net [get_pins $name/A]
    connect_pin ${name}_out [get_pins $name/Y]
    foreach register $names {
        connect_pin ${name}_out [clock_pin $register]
    }
    set inst [[ord::get_db_block] findInst $name]
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return ${name}_out
}

# the partition's port registers follow its pin by the table's delay at the pin's slew
proc partition_registers {corner partition} {
    set pin [get_pins $partition/clk]
    expr {[corner_arrival $corner $pin] + [partition_register_delay $corner [corner_slew $corner $pin]]}
}

# error of a branch at each corner: its registers' mean against the partition's port registers
proc branch_errors {partition registers} {
    set errors [dict create]
    foreach corner [corner_names] {
        dict set errors $corner [expr {[mean_arrival $corner $registers] - [partition_registers $corner $partition]}]
    }
    return $errors
}

proc worst_error {errors} {
    tcl::mathfunc::max {*}[lmap {corner error} $errors { expr {abs($error)} }]
}

# stages go in at the head of a branch, one stage length apart, while they bring it nearer to its target at both
# corners; errors_proc gives the errors with the branch as it stands, and the worse corner's error is the measure
proc branch_stages {head location errors_proc name} {
    lassign $location x y
    set errors [{*}$errors_proc]
    set stages {}
    while {[llength $stages] < [setting BRANCH_MAX_STAGES]} {
        set offset [expr {([llength $stages] % 2) ? 0.0 : [setting BRANCH_STAGE_LENGTH]}]
        set buffer [branch_buffer [get_pins $head/A] [list [expr {$x + $offset}] $y] ${name}_[llength $stages]]
        estimate_parasitics -placement
        set next [{*}$errors_proc]
        if {[worst_error $next] >= [worst_error $errors]} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        set errors $next
        lappend stages $buffer
    }

    # the last few ps: each stage may take another size or flavour, the faster flavour scaling less from SS to FF
    set errors [branch_resize $stages $errors_proc [llength $stages] 1]
    list [llength $stages] $errors
}

# a tap's buffer moves up the tree while the partition is late at the slow corner; the delay stages that follow
# take it back to the target
proc tap_raise {tap errors_proc} {
    set errors [{*}$errors_proc]
    set raised 0
    while {[dict get $errors [lindex [corner_names] 0]] > 0} {
        set net [get_nets -of_objects [get_pins $tap/A]]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
        if {$input eq "" || ![string match clkbuf_* [get_full_name $cell]]} break
        if {[string match INV* [get_property $cell ref_name]]} break
        if {[dict get $errors [lindex [corner_names] 0]] < [setting TAP_RAISE_LATE]} break
        set parent [get_nets -of_objects $input]
        disconnect_pin $net [get_pins $tap/A]
        connect_pin $parent [get_pins $tap/A]

        # a leaf left without a load goes
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            disconnect_pin $parent $input
            delete_instance $cell
            delete_net $net
        }
        estimate_parasitics -placement
        set errors [{*}$errors_proc]
        incr raised
    }
    return $raised
}

# a branch's cells take other sizes or flavours, one at a time (or two at a time where pairs is set and no single
# swap helps), while the worse corner's error falls; before routing each trial is estimated from the placement, and
# on the routed database the branch keeps its wires
proc branch_resize {cells errors_proc rounds {estimate 0} {pairs 0}} {
    set errors [{*}$errors_proc]
    for {set round 0} {$round < $rounds} {incr round} {
        set best [list [worst_error $errors] {}]
        foreach inst $cells {
            set cell [get_property [get_cells $inst] ref_name]
            foreach other [setting BRANCH_TRIM_CELLS] {
                if {$other eq $cell} continue
                set trial [swap_trial [list $inst $other] $errors_proc $estimate]
                if {$trial < [lindex $best 0] - 0.2} {
                    set best [list $trial [list $inst $other]]
                }
            }
        }

        # where no single swap helps, a pair can: one flavour traded for the other moves the corners apart, and
        # a second swap brings the branch back to its target
        if {$pairs && ![llength [lindex $best 1]]} {
            for {set first 0} {$first < [llength $cells]} {incr first} {
                set inst [lindex $cells $first]
                set cell [get_property [get_cells $inst] ref_name]
                foreach other [setting BRANCH_TRIM_CELLS] {
                    if {$other eq $cell} continue
                    foreach second [lrange $cells $first+1 end] {
                        set second_cell [get_property [get_cells $second] ref_name]
                        foreach second_other [setting BRANCH_TRIM_CELLS] {
                            if {$second_other eq $second_cell} continue
                            set swaps [list $inst $other $second $second_other]
                            set trial [swap_trial $swaps $errors_proc $estimate]
                            if {$trial < [lindex $best 0] - 0.2} {
                                set best [list $trial $swaps]
                            }
                        }
                    }
                }
            }
        }
        if {![llength [lindex $best 1]]} break
        foreach {inst other} [lindex $best 1] {
            replace_cell [get_cells $inst] [get_lib_cells */$other]
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
        set errors [{*}$errors_proc]
    }
    return $errors
}

# the worst error with the given cells swapped, which are then put back
proc swap_trial {swaps errors_proc estimate} {
    set kept {}
    foreach {inst other} $swaps {
        lappend kept $inst [get_property [get_cells $inst] ref_name]
        replace_cell [get_cells $inst] [get_lib_cells */$other]
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
    set trial [worst_error [{*}$errors_proc]]
    foreach {inst cell} $kept {
        replace_cell [get_cells $inst] [get_lib_cells */$cell]
    }
    return $trial
}

# delay cells of the sample bus that the extracted wires no longer need go, last first, while the path still holds
# at the fast corner by the slack given
proc trim_input_delays {slack} {
    set fast [lindex [corner_names] end]
    set removed 0
    foreach pin [get_fanout -from [get_ports [setting INPUT_BRANCH_PORTS]] -endpoints_only] {
        if {[$pin is_top_level_port]} continue
        while 1 {
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$driver eq "" || ![string match input_hold_* [get_full_name [get_cells -of_objects $driver]]]} break
            set cell [get_cells -of_objects $driver]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set path [lindex [find_timing_paths -path_delay min -scenes $fast -to $pin] 0]
            set arrival [dict create]
            foreach point [get_property $path points] {
                dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            if {![dict exists $arrival [get_full_name $driver]] || ![dict exists $arrival [get_full_name $input]]} break
            set delay [expr {[dict get $arrival [get_full_name $driver]] - [dict get $arrival [get_full_name $input]]}]
            if {[get_property $path slack] - $delay < $slack} break
            unset_dont_touch $cell
            remove_buffers [get_full_name $cell]
            incr removed
        }
    }
    puts "input hold: $removed delay cells taken out"
}
