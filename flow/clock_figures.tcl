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
