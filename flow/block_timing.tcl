set mode $::env(BLOCK_MODE)
set corner $::env(BLOCK_CORNER)
set report_path $::env(BLOCK_REPORT)
foreach path [list $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(BLOCK_SDC)] {
    if {![file readable $path]} {
        error "block timing: missing $path"
    }
}

source [file join [file dirname [info script]] timing_session.tcl]
read_timing_libraries $corner [file dirname $report_path]/liberty_$corner
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(BLOCK_DESIGN)
read_spef $::env(BLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
if {[llength [info commands at_mean_arrival]]} {
    set reference [at_mean_arrival clk]
}

# the port loads are set by the constraints, so the parasitics are read again for them to count
read_spef $::env(BLOCK_SPEF)
set_propagated_clock [all_clocks]

set handle [open $report_path w]
puts $handle "timing of $::env(BLOCK_DESIGN), mode $mode, corner $corner, constraints $::env(BLOCK_SDC)"
foreach check {max min} {
    with_output_to_variable text {report_checks -path_delay $check -format full_clock_expanded -digits 1}
    puts $handle $text
}
if {[info exists reference]} {
    write_reference_arrival [file rootname $report_path].arrival $reference
}

set summary [format "%-6s %-3s setup %7.1f tns %8.1f  hold %6.1f tns %8.1f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set ports [port_summary $mode $corner]
puts $handle "\n== summary\n$summary\n$ports"
close $handle
puts $summary
puts $ports
