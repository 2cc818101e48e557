set corner $::env(ARRIVAL_CORNER)
foreach path [list $::env(ARRIVAL_NETLIST) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
    if {![file readable $path]} {
        error "sram arrival: missing $path"
    }
}

source [file join [file dirname [info script]] timing_session.tcl]
read_timing_libraries $corner $::env(ARRIVAL_DIR)/liberty_$corner
read_verilog $::env(ARRIVAL_NETLIST)
link_design cwd_partition
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

# late arrival of the rising edge at every register, and at each sram against their mean
# spare flops have their clock pins tied low, so they have no arrival and are left out, by name
set arrivals {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x128"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
    } elseif {[info exists ::env(ARRIVAL_SPARE_PREFIX)] && [string match "$::env(ARRIVAL_SPARE_PREFIX)*" [get_full_name $cell]]} {
        incr spares
    } else {
        error "sram arrival: [get_full_name $pin] has no clock arrival"
    }
}
if {[llength $arrivals] < 1000} {
    error "sram arrival: only [llength $arrivals] register clock pins"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s registers: %d, late arrival %.1f to %.1f ps, mean %.1f ps, %d spare flops left out" $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $spares]
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $srams] != 5} {
    error "sram arrival: [llength $srams] SRAMs, not 5"
}
foreach sram $srams {
    set arrival [get_property [get_pins [get_full_name $sram]/clk] arrival_max_rise]
    puts [format "%s %s/clk: late arrival %.1f ps, %.1f ps ahead of the registers' mean" $corner [get_full_name $sram] \
        $arrival [expr {$mean - $arrival}]]
}

# the gate in front of each sram takes its enable while clk is low, from a clock pin earlier than the sram's
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *.u_mem_gate.u_icg] {
    set pin [get_pins [get_full_name $gate]/ENA]
    puts [format "%s %s/ENA: setup slack %.1f ps, hold slack %.1f ps" $corner [get_full_name $gate] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
