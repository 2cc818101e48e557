source [file join [file dirname [info script]] load.tcl]
read_layout_lefs
read_def $::env(PICTURE_DEF)

# supply rails and straps hide the cells below them
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 3000}]
set resolution [expr {max(0.1, max([microns [$die dx]], [microns [$die dy]]) / double($width))}]
file delete -force $::env(PICTURE)
save_image -resolution $resolution {*}$options $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "no picture written to $::env(PICTURE)"
}
