# late clock arrivals at the top's registers and at the partitions' clock pins, the latest over the corners, which
# is the slow one's; a partition's registers follow its pin by the insertion delay of its slow view
proc partition_insertion {corner} {
    set handle [open $::env(BLOCK_VIEW_STEM)_$corner.lib]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;[^\}]*values\("([^"]*)"} $text -> values]} {
        error "$::env(BLOCK_VIEW_STEM)_$corner.lib gives no max_clock_tree_path"
    }
    expr {[lindex [split $values ,] 0] + 0.0}
}

proc report_partition_clock {path} {
    set handle [open $path w]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq [setting MACRO_MASTER]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no register has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $handle [format "top: %d registers, late clock arrival %.1f to %.1f ps, mean %.1f ps" \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    set corner [string tolower [lindex [setting TIMING_CORNERS] 0]]
    set insertion [partition_insertion $corner]
    foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting MACRO_MASTER]" *] { get_full_name $cell }]] {
        set arrival [get_property [get_pins $cell/clk] arrival_max_rise]
        puts $handle [format "%s/clk at %.1f ps, its registers at %.1f ps (%s view insertion %.1f ps), %+.1f ps from the top's mean" \
            $cell $arrival [expr {$arrival + $insertion}] $corner $insertion [expr {$arrival + $insertion - $mean}]]
    }
    close $handle
}
