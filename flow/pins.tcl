source [file join [file dirname [info script]] load.tcl]
load_stage 2_grid

source $::env(PIN_PLAN)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: [lrange $unplaced 0 9]"
}

save_stage 3_pins
