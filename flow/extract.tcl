# the stage settings set a thread count of their own, so the command line's is kept
set threads [thread_count]
source [file join [file dirname [info script]] top_load.tcl]
set_thread_count $threads

# the technology LEF gives its cut layers no resistance, so every cut layer takes the kit's value from the settings
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    set values [setting CUT_RESISTANCE]
    if {[llength $values] % 2} {
        error "CUT_RESISTANCE must pair each cut layer with its resistance: '$values'"
    }
    foreach {name ohms} $values {
        if {[llength [lsearch -all -exact $values $name]] > 1} {
            error "CUT_RESISTANCE gives $name more than once"
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "CUT_RESISTANCE names $name, which is no cut layer of the technology"
        }
        if {![string is double -strict $ohms] || $ohms < 0} {
            error "CUT_RESISTANCE gives $name a resistance of '$ohms'"
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT" && ![dict exists $values [$layer getName]]} {
            error "CUT_RESISTANCE has no value for the cut layer [$layer getName]"
        }
    }
    dict for {name ohms} $values {
        [$tech findLayer $name] setResistance $ohms
    }
}

read_layout_lefs
read_def $::env(EXTRACT_DEF)
set_cut_resistance

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
