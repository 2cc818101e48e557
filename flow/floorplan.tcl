source [file join [file dirname [info script]] load.tcl]

read_layout_lefs
read_layout_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_layout_constraints

initialize_floorplan -die_area [setting DIE_AREA] -core_area [setting CORE_AREA] -site [setting PLACE_SITE]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# macros by master, in the slot order of the generated plan
source $::env(MACRO_SLOTS)
set block [ord::get_db_block]
set master [setting MACRO_MASTER]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_slots]} {
    error "found [llength $macros] instances of $master for [llength $macro_slots] slots"
}

# the middle slot takes the instance named by MACRO_MIDDLE, the others keep name order from west to east
set middle {}
if {[info exists config(MACRO_MIDDLE)]} {
    set middle [lsearch -all -inline -glob $macros *[setting MACRO_MIDDLE]*]
}
if {[llength $middle] > 1} {
    error "MACRO_MIDDLE matches $middle"
}
set sides [lsearch -all -inline -not -exact $macros [lindex $middle 0]]
foreach slot $macro_slots {
    lassign $slot role x y orient
    if {$role eq "middle" && [llength $middle]} {
        set name [lindex $middle 0]
    } else {
        set sides [lassign $sides name]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    puts "macro $name at $x $y $orient"
}

lassign [setting MACRO_PLACE_HALO] halo_x halo_y
tapcell -distance [setting TAPCELL_DISTANCE] -tapcell_master [setting TAP_CELL_NAME] \
    -endcap_master [setting TAP_CELL_NAME] -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 1_floorplan
