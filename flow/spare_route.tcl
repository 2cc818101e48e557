source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(STAGE_CONFIG)]} {
    read_config $::env(STAGE_CONFIG)
}
read_config $::env(SPARE_CONFIG)
set_thread_count [setting SPARE_THREADS]
set prefix $::env(LAYOUT_DIR)/spare

# every net but the tie nets comes as special wiring, which the router neither moves nor routes; read from the
# .odb such a design stops the router, so it comes from DEF
read_layout_lefs
read_def ${prefix}_held.def
set_routing_layers -signal [setting SPARE_ROUTING_LAYERS] -clock [setting SPARE_ROUTING_LAYERS]

global_route -allow_congestion -guide_file ${prefix}_route.guide
detailed_route -output_drc ${prefix}_route_drc.rpt -no_timing -verbose 1
set left [detailed_route_num_drvs]
puts "spares: $left violations left by the router on the tie nets"
if {$left > 0} {
    error "spares: $left router violations, see ${prefix}_route_drc.rpt"
}

write_def ${prefix}_routed.def
