# stand-alone constraints of one mode and corner: the project's constraints evaluated, with every port delay that
# counts from the mean register clock arrival resolved to a number at that corner
#
# tclsh flow/standalone_sdc.tcl MODE_SDC ARRIVAL OUT BUDGETS [SRAM_SDC]

lassign $argv mode_sdc arrival_path out_path budgets_path sram_sdc
if {$budgets_path eq ""} {
    puts stderr "usage: standalone_sdc.tcl MODE_SDC ARRIVAL OUT BUDGETS \[SRAM_SDC\]"
    exit 2
}
unset -nocomplain ::env(TIMING_VIEW)

# the reference register's arrivals, from a timing session of the routed design
set handle [open $arrival_path]
set arrival [dict create]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        dict set arrival {*}$line
    }
}
close $handle
foreach key {reference early late} {
    if {![dict exists $arrival $key]} {
        error "$arrival_path: no $key"
    }
}

# an input is launched by the reference's late edge for setup and its early edge for hold, and an output is
# captured by the other, so the edge is added to an input's delay and taken from an output's; an output then loses
# the reconvergence credit that the timer gives a capture at the reference register (10 ps at FF)
set edge_of {set_input_delay,max late set_input_delay,min early set_output_delay,max early set_output_delay,min late}

# objects stay as the commands that find them
set lines {}
set budgets {}
set keep all
proc object {command args} {
    list @object $command {*}$args
}
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks} {
    interp alias {} $command {} object $command
}

proc word {value} {
    if {[lindex $value 0] eq "@object"} {
        return "\[[lrange $value 1 end]\]"
    }
    list $value
}

proc emit {command args} {
    if {$::keep eq "all" && $command eq "set_max_delay" && [set from [lsearch -exact $args -from]] >= 0} {
        lappend ::budgets [join [list $command max [lindex $args 0] [lrange [lindex $args $from+1] 2 end]] "\t"]
    }
    if {$::keep eq "all" || ($command eq "set_timing_derate" && "-cell_delay" in $args)} {
        lappend ::lines [join [concat $command [lmap value $args { word $value }]]]
    }
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_timing_derate set_driving_cell set_input_transition set_load
                 set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                 set_max_transition set_max_capacitance set_max_fanout group_path} {
    interp alias {} $command {} emit $command
}

# the sign-off procedure that finds the reference register is not sourced, and a marker stands in for its register
proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin @mean_arrival
}

rename source source_file
set folder [file normalize [file dirname $mode_sdc]]
proc source {path} {
    if {[file normalize [file dirname $path]] ne $::folder} {
        return
    }
    uplevel #0 [list source_file $path]
}

proc port_delay {command args} {
    set options {}
    set sides {}
    set delay ""
    set ports {}
    set counted 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set value [lindex $args $index]
        switch -- $value {
            -reference_pin {
                incr index
                if {[lindex $args $index] ne "@mean_arrival"} {
                    error "$command names its own reference pin [lindex $args $index]"
                }
                set counted 1
            }
            -max - -min { lappend sides [string range $value 1 end] }
            -clock { lappend options $value [lindex $args [incr index]] }
            default {
                if {[lindex $value 0] eq "@object"} {
                    lappend ports $value
                } elseif {[string is double -strict $value]} {
                    set delay $value
                } else {
                    lappend options $value
                }
            }
        }
    }
    if {$delay eq "" || ![llength $ports]} {
        error "$command $args: no delay or no port"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set resolved $delay
        if {$counted} {
            set edge [dict get $::arrival [dict get $::edge_of $command,$side]]
            set resolved [expr {$command eq "set_input_delay" ? $delay + $edge : $delay - $edge}]
        }
        if {$::keep eq "all"} {
            lappend ::lines [join [concat $command $options -$side [format %.3f $resolved] [lmap port $ports { word $port }]]]
            foreach port $ports {
                lappend ::budgets [join [list $command $side $delay [lrange $port 2 end]] "\t"]
            }
        }
    }
}
interp alias {} set_input_delay {} port_delay set_input_delay
interp alias {} set_output_delay {} port_delay set_output_delay

source_file $mode_sdc

# the partitions' own sram derate, which flat timing needs
if {$sram_sdc ne ""} {
    set keep derates
    set folder [file normalize [file dirname $sram_sdc]]
    lappend lines "" "# sram derate of the partitions, for flat timing"
    source_file $sram_sdc
}

set handle [open $out_path w]
puts $handle "# stand-alone constraints written by flow/standalone_sdc.tcl from [file tail $mode_sdc]"
puts $handle "# every port delay counts from the clock edge at the port: the budget, with the mean register clock arrival"
puts $handle "# ([dict get $arrival reference]) added at an input and taken from an output, early [dict get $arrival early] ps"
puts $handle "# at hold and late [dict get $arrival late] ps at setup for an input, the other way for an output"
puts $handle ""
puts $handle [join $lines "\n"]
close $handle

set handle [open $budgets_path w]
puts $handle [join $budgets "\n"]
close $handle
