set ::partition_clock_table [file join [file dirname [info script]] partition_clock.tsv]

proc read_partition_clock_table {} {
    set handle [open $::partition_clock_table]
    set rows [dict create]
    set number 0
    set header 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [split $line "\t"]
        if {!$header} {
            if {$fields ne {corner slew root_slew registers delay earliest latest}} {
                close $handle
                error "$::partition_clock_table:$number: unexpected header '$line'"
            }
            set header 1
            continue
        }
        lassign $fields corner slew root_slew count delay
        if {[llength $fields] != 7 || ![string is double -strict $slew] || ![string is double -strict $root_slew]
                || ![string is double -strict $delay]} {
            close $handle
            error "$::partition_clock_table:$number: cannot read '$line'"
        }
        dict lappend rows $corner [list $slew $root_slew $delay]
    }
    close $handle
    if {![dict size $rows]} {
        error "$::partition_clock_table holds no delay"
    }

    # the root slew must rise with the port's, or it could not index the delay
    dict map {corner points} $rows {
        set points [lmap row [lsort -real -index 0 $points] { lrange $row 1 2 }]
        foreach below [lrange $points 0 end-1] above [lrange $points 1 end] {
            if {[lindex $above 0] <= [lindex $below 0]} {
                error "$::partition_clock_table: the root slews of corner $corner do not rise with the port's"
            }
        }
        set points
    }
}

# linear between the table's root slews, which is the slew that the top's timing shows at a partition's clk pin;
# a slew outside them is an error, since the table was measured only there
proc partition_register_delay {corner slew} {
    if {![info exists ::partition_clock_delays]} {
        set ::partition_clock_delays [read_partition_clock_table]
    }
    set name [string tolower $corner]
    if {![dict exists $::partition_clock_delays $name]} {
        error "partition clock table has no corner $corner"
    }
    set points [dict get $::partition_clock_delays $name]
    lassign [lindex $points 0] low
    lassign [lindex $points end] high
    if {$slew < $low || $slew > $high} {
        error [format "partition clock table: slew %.1f ps at %s lies outside %g to %g ps" $slew $corner $low $high]
    }
    foreach below [lrange $points 0 end-1] above [lrange $points 1 end] {
        lassign $below slew_below delay_below
        lassign $above slew_above delay_above
        if {$slew <= $slew_above} {
            return [expr {$delay_below + ($delay_above - $delay_below) * ($slew - $slew_below) / ($slew_above - $slew_below)}]
        }
    }
}

# midpoint of the early and late rising arrival at one pin for one scene, and the pin's late rising slew
proc scene_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no $scene clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc scene_slew {scene pin} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "no $scene slew at [get_full_name $pin]"
    }
    return $slew
}

proc clock_statistics {scene pins} {
    set times [lmap pin $pins { scene_arrival $scene $pin }]
    if {![llength $times]} {
        return {}
    }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# the top's own flip-flops by name, without the spare ones, whose clock pins are tied
proc top_flops {} {
    set flops [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match u_part* $name] || !([string match SDFH* $master] || [string match DFF* $master])} continue
        set pin [get_pins $name/CLK]
        if {[llength [get_property $pin clocks]]} {
            dict set flops $name $pin
        }
    }
    if {![dict size $flops]} {
        error "clock figures: the top has no clocked flip-flop"
    }
    return $flops
}

proc flop_clock_pins {flops pins} {
    set found [dict create]
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $flops $name]} {
            dict set found $name [dict get $flops $name]
        }
    }
    dict values $found
}

# clock figures of every scene of the session: each partition's pin, its port registers from the table, the top's
# boundary registers of that partition, the sample bus's input registers and all of the top's registers
proc report_clock_figures {path} {
    set partition_inputs {rst_n lane_data[*] lane_valid lane_cfg seq_frame seq_beam[*] seq_start tst_bist_start}
    set partition_outputs {psum_data[*] psum_valid psum_reply}
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cwd_partition" u_part*] {
        get_full_name $cell }]]
    if {[llength $partitions] != 8} {
        error "clock figures: [llength $partitions] partitions found, not 8"
    }
    set flops [top_flops]
    set boundary [dict create]
    foreach partition $partitions {
        set inputs [get_pins [lmap name $partition_inputs { string cat $partition/ $name }]]
        set outputs [get_pins [lmap name $partition_outputs { string cat $partition/ $name }]]
        dict set boundary $partition [flop_clock_pins $flops [concat [get_fanin -to $inputs -startpoints_only] \
            [get_fanout -from $outputs -endpoints_only]]]
    }
    set input_registers [flop_clock_pins $flops [get_fanout -from [get_ports sb_*] -endpoints_only]]

    set handle [open $path w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $handle "clock figures corner [string toupper $scene]"
        foreach partition $partitions {
            set pin [get_pins $partition/clk]
            set arrival [scene_arrival $scene $pin]
            set slew [scene_slew $scene $pin]
            puts $handle [format "pin %s arrival %.1f slew %.1f" $partition $arrival $slew]
            puts $handle [format "registers %s count - mean %.1f min - max -" $partition \
                [expr {$arrival + [partition_register_delay $scene $slew]}]]
            set figures [clock_statistics $scene [dict get $boundary $partition]]
            if {![llength $figures]} {
                close $handle
                error "clock figures: no boundary register of $partition"
            }
            puts $handle [format "boundary %s count %d mean %.1f min %.1f max %.1f" $partition {*}$figures]
        }
        set figures [clock_statistics $scene $input_registers]
        if {![llength $figures]} {
            close $handle
            error "clock figures: no input register of the sample bus"
        }
        puts $handle [format "input count %d mean %.1f min %.1f max %.1f" {*}$figures]
        lassign [clock_statistics $scene [dict values $flops]] count mean
        puts $handle [format "top count %d mean %.1f" $count $mean]
    }
    close $handle
}
