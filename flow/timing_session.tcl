# cell and sram libraries of one corner
#
# the clock gates' arcs carry a condition that leaves a gate with ENA or SE held at 1 passing no edge, so a
# run-time copy of the sequential library without it is read, as sign-off does
proc read_timing_libraries {corner copies} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    file mkdir $copies
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       INVBUF_%s_%s_nldm_220122.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
        set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set handle [open $platform/lib/NLDM/$sequential]
        set text [read $handle]
        close $handle
        set handle [open $copies/$sequential w]
        puts -nonewline $handle [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text ""]
        close $handle
        read_liberty $copies/$sequential
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# the register clock pin's early and late arrival of the rising edge, in ps
proc clock_arrival_edges {clock_pin} {
    with_output_to_variable text {report_arrival -digits 3 $clock_pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $clock_pin]"
    }
    list $early $late
}

# the register that the port budgets count from, with its arrivals, for the stand-alone constraints
proc write_reference_arrival {path reference} {
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
        error "the constraints' budgets name no reference register"
    }
    set pin [lindex $reference $index+1]
    lassign [clock_arrival_edges $pin] early late
    set handle [open $path w]
    puts $handle "reference [get_full_name $pin]"
    puts $handle "early $early"
    puts $handle "late $late"
    close $handle
}

# worst paths from the inputs and to the outputs, which the stand-alone constraints must give again
proc worst_between {check args} {
    set ends [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no $check path $args"
    }
    sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
}

proc port_summary {mode corner} {
    set inputs [all_inputs -no_clocks]
    format "%-6s %-3s ports  input setup %7.1f hold %6.1f  output setup %7.1f hold %6.1f" $mode $corner \
        [worst_between max -from $inputs] [worst_between min -from $inputs] \
        [worst_between max -to [all_outputs]] [worst_between min -to [all_outputs]]
}

# the worst slack of each check from rst_n to the reset distribution register's D pin, "" where the constraints
# cut the path or leave it unconstrained
proc reset_slacks {} {
    set registers [get_cells -quiet {u_reset.rst_dist_n*}]
    if {[llength $registers] != 1} {
        error "[llength $registers] reset distribution registers found, not 1"
    }
    set data [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $registers] { get_full_name $pin }] {/D$}]
    if {[llength $data] != 1} {
        error "no D pin on [get_full_name $registers]"
    }
    set slacks [dict create pin [lindex $data 0]]
    foreach check {max min} {
        set worst ""
        foreach end [find_timing_paths -path_delay $check -from [get_ports rst_n] -to [get_pins $data] -unconstrained] {
            if {[$end slack] < 1e29 && ($worst eq "" || [$end slack] < $worst)} {
                set worst [$end slack]
            }
        }
        dict set slacks $check [expr {$worst eq "" ? "" : [sta::time_sta_ui $worst]}]
    }
    return $slacks
}
