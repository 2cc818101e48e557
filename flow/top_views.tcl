source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_corners.tcl]

# one corner a session, as for the partition: with several loaded, every view takes the slow clock to output
set corner [string toupper $::env(VIEW_CORNER)]
set name [string tolower $corner]
set ::clock_tree_built 1

# cell libraries and the partition's view of this corner
foreach vt [setting ASAP7_USE_VT] {
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $::env(BLOCK_VIEW_STEM)_$name.lib
read_db $::env(LAYOUT_DIR)/final.odb
read_layout_constraints

# every test control keeps its arcs, for the chip's own test modes, and rst_n its hold arc, which scan mode checks
# while the functional constraints read here waive it
unset_case_analysis [get_ports {tst_mode tst_scan_en tst_bist_en}]
unset_path_exceptions -hold -from [get_ports rst_n]

# releases before 2.1 give no cut resistances, and their views are still extracted by the router, as they were shipped
if {[info exists config(CUT_RESISTANCE)]} {
    extract_top_parasitics $::env(LAYOUT_DIR)/views_$name.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(LAYOUT_DIR)/views_$name.spef
}
read_spef $::env(LAYOUT_DIR)/views_$name.spef
write_timing_model -library_name cwd_top_$name $::env(LAYOUT_DIR)/cwd_top_$name.lib

if {$corner eq [setting CORNER]} {
    write_abstract_lef -bloat_factor 0 -edge_detail 2 $::env(LAYOUT_DIR)/cwd_top.lef
    puts [exec python3 [file join [file dirname [info script]] lef_pins.py] $::env(LAYOUT_DIR)/cwd_top.lef]
}
