source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(STAGE_CONFIG)]} {
    read_config $::env(STAGE_CONFIG)
}
read_config $::env(SPARE_CONFIG)
set_thread_count [setting SPARE_THREADS]
set prefix $::env(LAYOUT_DIR)/spare

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

set spares {}
foreach line [lrange [read_lines ${prefix}s.tsv] 1 end] {
    lappend spares [split $line "\t"]
}
set tie_nets [lsort -unique [lmap spare $spares { lindex $spare 7 }]]

# the patch on the routed database, or the final step on the spliced DEF; a database read from DEF, as the top's
# is since its relink, keeps no routing layers and no global connections
read_layout_lefs
if {$::env(SPARE_STEP) eq "patch"} {
    read_db $::env(SPARE_START)
} else {
    read_def ${prefix}_spliced.def
}
set block [ord::get_db_block]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
if {![llength [$block getGlobalConnects]]} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
}

if {$::env(SPARE_STEP) eq "patch"} {
    # fillers under the groups
    foreach name [read_lines ${prefix}_fillers.txt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
            error "spares: $name is not a filler of the design"
        }
        odb::dbInst_destroy $inst
    }

    # spares on their sites
    foreach spare $spares {
        lassign $spare name cell x y orient group region tie
        place_inst -name $name -cell $cell -location [list $x $y] -orientation $orient -status FIRM
    }

    # tie nets
    foreach tie $tie_nets {
        make_net $tie
    }
    foreach spare $spares {
        lassign $spare name cell x y orient group region tie
        set net [$block findNet $tie]
        foreach iterm [[$block findInst $name] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT" || [string match TIE* $cell]} {
                $iterm connect $net
            }
        }
    }
    foreach tie $tie_nets {
        set net [$block findNet $tie]
        set drivers [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
        if {$drivers != 1 || [llength [$net getITerms]] < 2} {
            error "spares: $tie has $drivers drivers and [llength [$net getITerms]] pins"
        }
    }
    global_connect

    write_def ${prefix}_patched.def
    puts "spares: [llength $spares] spares in [llength $tie_nets] groups placed on the sites of\
        [llength [read_lines ${prefix}_fillers.txt]] fillers"
    exit
}

# fill again
filler_placement -prefix [setting SPARE_FILL_PREFIX] [setting FILL_CELLS]
global_connect
check_placement -verbose

set_dont_touch [lmap spare $spares { lindex $spare 0 }]
set_dont_touch $tie_nets

# rules on the final database; a marker on a spare or a tie net stops the stage
drt::check_drc -output_file ${prefix}_drc.rpt
set handle [open ${prefix}_drc.rpt]
set text [read $handle]
close $handle
set own 0
set other 0
foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    if {[regexp "(net|inst|iterm):[string map {. \\.} [setting SPARE_PREFIX]]" $sources]} {
        incr own
    } else {
        incr other
    }
}
puts "spares: check_drc found $own markers on spares or tie nets and $other elsewhere"
if {$own > 0} {
    error "spares: $own markers on spares or tie nets, see ${prefix}_drc.rpt"
}

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
