set platform $::env(FLOW_HOME)/platforms/asap7

proc read_config {path} {
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} continue
        if {![regexp {^([A-Z][A-Z0-9_]*)\s*=\s*(.*)$} $line -> name value]} {
            error "$path:$number: cannot read '$line'"
        }
        set ::config($name) [string trim $value]
    }
    close $handle
}

proc setting {name} {
    if {![info exists ::config($name)]} {
        error "setting $name is missing from $::env(DESIGN_CONFIG)"
    }
    return $::config($name)
}

foreach path [concat $::env(DESIGN_CONFIG) [expr {[info exists ::env(OUTLINE_CONFIG)] ? $::env(OUTLINE_CONFIG) : ""}]] {
    read_config $path
}
set_thread_count [setting NUM_CORES]

proc vt_tag {vt} {
    string map {SLVT SL LVT L RVT R} $vt
}

proc read_layout_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt [setting ASAP7_USE_VT] {
        read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    if {[file exists $platform/lef/[setting MACRO_MASTER].lef]} {
        read_lef $platform/lef/[setting MACRO_MASTER].lef
    }
    foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
        read_lef $lef
    }
}

# cell libraries first: they give the SDC its units
proc read_layout_libraries {} {
    global platform
    set corner [setting CORNER]
    foreach vt [setting ASAP7_USE_VT] {
        foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    if {[file exists $platform/lib/NLDM/[setting MACRO_MASTER].lib]} {
        read_liberty $platform/lib/NLDM/[setting MACRO_MASTER].lib
    }
    foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
        read_liberty $lib
    }
}

proc read_layout_constraints {} {
    read_sdc $::env(LAYOUT_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# repair of slew, load and fanout; REPAIR_CASE_PORTS = 1 also buffers the nets of ports under case analysis,
# such as a scan enable, which would else keep all their loads
proc repair_design_nets {} {
    set options {}
    if {[info exists ::config(REPAIR_CASE_PORTS)] && $::config(REPAIR_CASE_PORTS)} {
        lappend options -case_ports
    }
    if {[info exists ::config(SLEW_MARGIN)]} {
        lappend options -slew_margin $::config(SLEW_MARGIN)
    }
    repair_design {*}$options
}

# a buffer between each port and its logic, for the ports that buffer_ports leaves out (those under case
# analysis) and those that scan stitching joins to gates after placement
proc is_buffer {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}

proc buffer_bare_ports {cell} {
    set made 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || $name eq "clk" || [$net getSigType] in {POWER GROUND}} continue
        set pins [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {![llength $pins] || [lsearch -exact [lmap pin $pins { is_buffer $pin }] 0] < 0} continue
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
        } else {
            set drivers [lsearch -all -inline -not -exact [lmap pin $pins { expr {[$pin isOutputSignal] ? $pin : ""} }] ""]
            if {![llength $drivers] || ([llength $drivers] == 1 && [is_buffer [lindex $drivers 0]])} continue
            insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
        }
        incr made
    }
    puts "port buffers: $made added"
}

proc load_stage {name} {
    read_layout_libraries
    read_db $::env(LAYOUT_DIR)/$name.odb
    read_layout_constraints
    set_dont_use [setting DONT_USE_CELLS]
}

proc save_stage {name} {
    write_db $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
