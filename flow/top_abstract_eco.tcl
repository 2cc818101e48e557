source [file join [file dirname [info script]] top_load.tcl]

# the routed top as it is, with the partition's new abstract; a database read from DEF keeps no routing layers
read_layout_lefs
read_db $::env(LAYOUT_DIR)/relink.odb
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]
set prefix $::env(LAYOUT_DIR)/abstract_eco

# nets of the top whose wires break a rule against the new abstract's shapes; any other marker stops the stage
proc rule_markers {path} {
    drt::check_drc -output_file $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    set markers {}
    foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        lappend markers $sources
    }
    return $markers
}

set conflicts [dict create]
foreach sources [rule_markers ${prefix}_conflicts.rpt] {
    if {![regexp {inst:u_part[0-7]\M} $sources]} {
        error "abstract eco: a marker that no partition takes part in: $sources"
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set conflicts $name 1
    }
}
puts "abstract eco: [dict size $conflicts] nets of the top conflict with the new abstract"

# those nets lose their wires and are routed again; the router keeps every other wire
global_route -start_incremental -allow_congestion
foreach name [dict keys $conflicts] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        error "abstract eco: $name is not a signal net of the top"
    }
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "abstract eco: [detailed_route_num_drvs] violations left by the router"

set left [llength [rule_markers ${prefix}_check.rpt]]
puts "abstract eco: $left markers against the new abstract after routing"
if {$left > 0} {
    error "abstract eco: $left markers left, see ${prefix}_check.rpt"
}

save_stage final
set handle [open ${prefix}_nets.txt w]
puts $handle [join [lsort [dict keys $conflicts]] "\n"]
close $handle
