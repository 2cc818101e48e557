source [file join [file dirname [info script]] load.tcl]

# each corner's view is written in a session of its own, since with several corners loaded every view would
# take the slow corner's clock to output; the abstract comes with the flow's own corner
set abstract [expr {[string toupper $::env(VIEW_CORNER)] eq [setting CORNER]}]
set config(CORNER) [string toupper $::env(VIEW_CORNER)]
set corner [string tolower $::env(VIEW_CORNER)]
set ::clock_tree_built 1
read_layout_libraries
read_db $::env(LAYOUT_DIR)/final.odb
read_layout_constraints

# scan and memory test pins keep their arcs in the view, for the top's test modes
unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/views_$corner.spef
read_spef $::env(LAYOUT_DIR)/views_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner $::env(LAYOUT_DIR)/$::env(DESIGN)_$corner.lib
if {$abstract} {
    # real shapes within 2 um of the edge, and each used layer closed further in: a blockage of every used layer
    # over the whole partition left about 1,200 shorts at the pins in the top's route, and shapes grown tenfold
    # merged over the pins themselves (92 router violations in run 007)
    write_abstract_lef -bloat_factor 0 -edge_detail 2 $::env(LAYOUT_DIR)/$::env(DESIGN).lef

    # the block's own wire along each pin comes out as obstructions over the pin, which the top's checker reads
    # as a foreign line end at every pin (1,162 end-of-line markers on M5 in run 008)
    puts [exec python3 [file join [file dirname [info script]] lef_pins.py] $::env(LAYOUT_DIR)/$::env(DESIGN).lef]
}
