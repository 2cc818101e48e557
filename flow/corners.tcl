# stages from the clock tree on repair setup at the slow corner and hold at the fast one, in one session
proc read_corner_libraries {} {
    global platform
    set corners [setting TIMING_CORNERS]
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
        foreach vt [setting ASAP7_USE_VT] {
            foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner [string tolower $corner] $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
            }
        }

        # the sram has one typical view, which serves every corner under its own derate
        read_liberty -corner [string tolower $corner] $platform/lib/NLDM/[setting MACRO_MASTER].lib
    }
}

# the tree's wires are estimated on the layer that carries them
proc read_corner_constraints {} {
    read_layout_constraints
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
    unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::env(LAYOUT_DIR)/$name.odb
    read_corner_constraints
    set_dont_use [setting DONT_USE_CELLS]
}

# worst slack and total negative slack of both checks at every corner, in ps
proc report_corners {path} {
    set handle [open $path w]
    foreach scene [sta::scenes] {
        foreach {check kind} {max setup min hold} {
            puts $handle [format "%-3s %-5s worst %8.1f  tns %10.1f" [$scene name] $kind \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
        }
    }
    puts $handle "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
    close $handle
}
