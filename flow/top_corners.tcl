source [file join [file dirname [info script]] corners.tcl]

# the partition's own view of each corner replaces the sram's typical one
proc read_corner_libraries {} {
    global platform
    set corners [setting TIMING_CORNERS]
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
        set name [string tolower $corner]
        foreach vt [setting ASAP7_USE_VT] {
            foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
            }
        }
        read_liberty -corner $name $::env(BLOCK_VIEW_STEM)_$name.lib
    }
}

# test controls stay under the constraints' case analysis after placement, since their paths are timed only in
# the shift and bist modes, and tst_bist_en from the west edge can never reach the east partitions in one cycle
proc read_corner_constraints {} {
    read_layout_constraints
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
}
