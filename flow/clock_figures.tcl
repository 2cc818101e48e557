source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] partition_delay.tcl]
set_thread_count $::env(FIGURES_THREADS)
set ::clock_tree_built 1

# one stage's database with a SPEF read for every corner, the flow's own extraction of it (SPEF extract), or
# placement estimates without either
set stage $::env(FIGURES_STAGE)
set parasitics [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
foreach path [concat $::env(LAYOUT_DIR)/$stage.odb [expr {$parasitics eq "extract" ? "" : $parasitics}]] {
    if {![file readable $path]} {
        error "clock figures: missing $path"
    }
}
read_corner_libraries
read_db $::env(LAYOUT_DIR)/$stage.odb
if {$parasitics eq "extract"} {
    set parasitics $::env(FIGURES_EXTRACTION)
    extract_top_parasitics $parasitics
}
if {$parasitics ne ""} {
    foreach corner [setting TIMING_CORNERS] {
        read_spef -corner [string tolower $corner] $parasitics
    }
    read_corner_constraints
} else {
    read_corner_constraints
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

report_clock_figures $::env(FIGURES_REPORT)
puts "clock figures: $stage, [expr {$parasitics eq "" ? "placement estimates" : $parasitics}], $::env(FIGURES_REPORT)"

# the port registers about the top registers' mean, each corner, as the sign-off's port-skew item takes them in
# func: registers behind every data port, the clock, the reset and the test controls left out
if {[info exists ::env(FIGURES_PORT_REPORT)]} {
    source [file join [file dirname [info script]] top_clock_branches.tcl]
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|rst_n|tst_.*)$}]
    set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^tst_scan_out}]
    set names {}
    foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
                     [get_fanin -to [get_ports $outputs] -startpoints_only]] {
        if {![$pin is_top_level_port]} {
            lappend names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    set names [lsort -unique $names]
    set handle [open $::env(FIGURES_PORT_REPORT) w]
    foreach corner [corner_names] {
        set arrivals [lmap name [flop_names] { corner_arrival $corner [clock_pin $name] }]
        puts $handle [format "top registers corner %s count %d earliest %.1f latest %.1f spread %.1f" \
            [string toupper $corner] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        set mean [mean_arrival $corner [flop_names]]
        set offsets [lmap name $names { expr {[corner_arrival $corner [clock_pin $name]] - $mean} }]
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
        puts $handle [format "port registers corner %s count %d top mean %.1f earliest %+.1f latest %+.1f worst %.1f" \
            [string toupper $corner] [llength $names] $mean [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets] $worst]
    }
    close $handle
    puts "clock figures: port registers in $::env(FIGURES_PORT_REPORT)"
}
