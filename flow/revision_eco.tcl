source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_session.tcl]
read_config $::env(REVISION_CONFIG)
set_thread_count [setting REVISION_THREADS]
set prefix $::env(LAYOUT_DIR)/revision

proc read_rows {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    lmap line [lrange $lines 1 end] { split $line "\t" }
}

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

# the connections of the plan; a pin that keeps no net is left open
proc apply_patch {block} {
    foreach row [read_rows ${::prefix}_pins.tsv] {
        lassign $row name pin before after
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "revision: no instance $name"
        }
        # spares and tie nets carry dont_touch from release 1.3; it is put back once the pins have moved
        set touched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
        set current [$iterm getNet]
        if {$current ne "NULL"} {
            $current setDoNotTouch 0
        }
        set current [expr {$current eq "NULL" ? "-" : [$current getName]}]
        if {$current ne $before} {
            error "revision: $name/$pin is on $current, the plan has $before"
        }
        if {$current ne "-"} {
            $iterm disconnect
        }
        if {$after ne "-"} {
            set net [$block findNet $after]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $after]
                $net setSigType SIGNAL
            }
            $net setDoNotTouch 0
            $iterm connect $net
        }
        $inst setDoNotTouch $touched
    }
}

# timing before routing: one corner and mode a session, the routed slack of release 1.3 moved by the change that
# estimated wires show, on every endpoint behind a changed net
if {$::env(REVISION_STEP) eq "timing"} {
    set corner $::env(REVISION_CORNER)
    set mode $::env(REVISION_MODE)
    set check [expr {$corner eq "SS" ? "max" : "min"}]
    # the four sessions run at once, so each writes its own copies of the libraries
    read_timing_libraries $corner $::env(LAYOUT_DIR)/revision_libraries_${mode}_$corner
    read_liberty $::env(BLOCK_VIEW_STEM)_[string tolower $corner].lib
    read_db $::env(REVISION_START)
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc $::env(REVISION_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

    # endpoints behind every changed net that release 1.3 has; the new nets lead only to endpoints behind those
    set changed [read_names ${prefix}_nets.txt]
    set drivers {}
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set ends [lsort -unique [lmap pin [get_fanout -from $drivers -endpoints_only -flat] { get_full_name $pin }]]
    proc slacks {pins check} {
        set found {}
        foreach pin $pins {
            set slack [get_property [get_pins $pin] slack_$check]
            dict set found $pin [expr {$slack eq "INF" || abs($slack) > 1e6 ? "inf" : $slack}]
        }
        return $found
    }

    read_spef $::env(REVISION_SPEF)
    set routed [slacks $ends $check]
    estimate_parasitics -placement
    set before [slacks $ends $check]
    apply_patch $block
    estimate_parasitics -placement
    set after [slacks $ends $check]

    set handle [open ${prefix}_timing_${mode}_$corner.tsv w]
    puts $handle "endpoint\trouted_1.3\testimated_before\testimated_after\tpredicted"
    set worst inf
    set worst_end ""
    set failing 0
    foreach pin $ends {
        set values [list [dict get $routed $pin] [dict get $before $pin] [dict get $after $pin]]
        if {"inf" in $values} {
            set predicted inf
        } else {
            lassign $values first second third
            set predicted [expr {$first + $third - $second}]
            if {$worst eq "inf" || $predicted < $worst} {
                set worst $predicted
                set worst_end $pin
            }
            if {$predicted < 0} {
                incr failing
            }
        }
        puts $handle [join [concat $pin [lmap value [concat $values $predicted] {
            expr {$value eq "inf" ? "inf" : [format %.1f $value]} }]] "\t"]
    }
    close $handle

    # the paths through the new gates, estimated
    set spares [lmap row [read_rows ${prefix}_spares.tsv] { lindex $row 0 }]
    set through [get_pins [lmap name $spares { string cat $name /Y }]]
    with_output_to_variable text {report_checks -path_delay $check -through $through -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 -group_path_count 4}
    set handle [open ${prefix}_paths_${mode}_$corner.rpt w]
    puts $handle $text
    close $handle

    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts "revision: $mode $corner $kind on [llength $ends] endpoints behind [llength $changed] changed nets,\
        worst predicted [expr {$worst eq "inf" ? "inf" : [format %.1f $worst]}] ps at $worst_end, $failing failing"
    if {$failing} {
        error "revision: $failing endpoints fail $kind in $mode at $corner before routing"
    }
    exit
}

# the patch on the routed database of release 1.3
if {$::env(REVISION_STEP) eq "patch"} {
    read_db $::env(REVISION_START)
    set block [ord::get_db_block]
    apply_patch $block
    write_def ${prefix}_patched.def
    puts "revision: [llength [read_rows ${prefix}_pins.tsv]] pins moved on the routed top"
    exit
}

# the changed nets alone; every other net comes as special wiring, which the router neither moves nor routes, and
# from DEF, since read from the .odb such a design stops the router
if {$::env(REVISION_STEP) eq "route"} {
    read_layout_lefs
    read_def ${prefix}_held.def
    set_routing_layers -signal [setting REVISION_ROUTING_LAYERS] -clock [setting REVISION_ROUTING_LAYERS]
    global_route -allow_congestion -guide_file ${prefix}_route.guide
    detailed_route -output_drc ${prefix}_route_drc.rpt -no_timing -verbose 1
    set left [detailed_route_num_drvs]
    puts "revision: $left violations left by the router on the changed nets"
    if {$left > 0} {
        error "revision: $left router violations, see ${prefix}_route_drc.rpt"
    }
    write_def ${prefix}_routed.def
    exit
}

# the spliced layout, with the spares and tie nets held as before; a database read from DEF keeps no routing
# layers and no global connections, so both are set again as release 1.3's were
read_layout_lefs
read_def ${prefix}_spliced.def
set block [ord::get_db_block]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set spares [lmap row [read_rows $::env(REVISION_SPARES)] { lindex $row 0 }]
set_dont_touch $spares
set_dont_touch [lsort -unique [lmap row [read_rows $::env(REVISION_SPARES)] { lindex $row 7 }]]

drt::check_drc -output_file ${prefix}_drc.rpt
set handle [open ${prefix}_drc.rpt]
set text [read $handle]
close $handle
set changed [read_names ${prefix}_nets.txt]
set own 0
set other 0
foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set hit 0
    foreach word [split $sources] {
        if {[regexp {^net:(.*)$} $word -> name] && $name in $changed} {
            set hit 1
        }
    }
    if {$hit} {
        incr own
    } else {
        incr other
    }
}
puts "revision: check_drc found $own markers on changed nets and $other elsewhere"
if {$own > 0} {
    error "revision: $own markers on changed nets, see ${prefix}_drc.rpt"
}

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
