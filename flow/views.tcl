source [file join [file dirname [info script]] load.tcl]
load_stage 6_place

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_[string tolower [setting CORNER]] \
    $::env(LAYOUT_DIR)/$::env(DESIGN)_[string tolower [setting CORNER]].lib
save_stage 7_views
