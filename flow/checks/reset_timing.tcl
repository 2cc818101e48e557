# rst_n as the constraints of one mode time it, on the synthesized top at one corner: in scan mode the pin drives the
# distribution register behind the synchronizer's bypass, and that path must carry both a setup and a hold check
#
# RESET_NETLIST, RESET_BLOCK_LIB (the partition's view of the corner), RESET_SDC, RESET_CORNER, RESET_REPORT

set report_path $::env(RESET_REPORT)
set corner $::env(RESET_CORNER)
foreach path [list $::env(RESET_NETLIST) $::env(RESET_BLOCK_LIB) $::env(RESET_SDC)] {
    if {![file readable $path]} {
        error "reset timing: missing $path"
    }
}

source [file join [file dirname [info script]] .. timing_session.tcl]
read_timing_libraries $corner [file dirname $report_path]/liberty_$corner
read_liberty $::env(RESET_BLOCK_LIB)
read_verilog $::env(RESET_NETLIST)
link_design cwd_top
read_sdc $::env(RESET_SDC)

set slacks [reset_slacks]
set pin [dict get $slacks pin]
set handle [open $report_path w]
puts $handle "reset timing of cwd_top, constraints $::env(RESET_SDC), corner $corner"
set failed 0
foreach {check name} {max setup min hold} {
    set slack [dict get $slacks $check]
    if {$slack eq ""} {
        set line "reset timing: no $name check from rst_n to $pin  FAIL"
        set failed 1
    } else {
        with_output_to_variable text [list report_checks -path_delay $check -from [get_ports rst_n] -to [get_pins $pin] \
            -format full -digits 1]
        puts $handle "\n== $name\n$text"
        set line [format "reset timing: %s checked from rst_n to %s, slack %.1f ps on the synthesized netlist" \
            $name $pin $slack]
    }
    puts $handle $line
    puts $line
}
close $handle
exit $failed
