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

# the router's own extraction gave the long clock nets up to 13% less capacitance than the sign-off's, so OpenROAD
# extracts the top in a session of its own. It cannot read the router's database, and takes the design as DEF.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_top_parasitics {spef} {
    if {![info exists ::env(EXTRACT_TOOL)]} {
        error "extraction: EXTRACT_TOOL is not set"
    }

    # nets left to route would have no parasitics at all in the SPEF, and time as ideal wires
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare [$net getName]
        }
    }
    if {[llength $bare]} {
        error "extraction: [llength $bare] nets have no routed wires, among them [lrange $bare 0 4]"
    }

    set stem [file rootname $spef]
    file delete -force $spef
    write_def ${stem}_extraction.def
    if {[catch {exec env EXTRACT_DEF=${stem}_extraction.def EXTRACT_SPEF=$spef $::env(EXTRACT_TOOL) -exit -no_init \
                    -no_splash -threads 4 $::extract_script >& ${stem}_extraction.log} message]} {
        error "extraction: $::env(EXTRACT_TOOL) failed on ${stem}_extraction.def, see ${stem}_extraction.log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction: $::env(EXTRACT_TOOL) wrote no $spef, see ${stem}_extraction.log"
    }
    file delete ${stem}_extraction.def
}
