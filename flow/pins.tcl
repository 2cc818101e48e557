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

# a band along the pin edge where the block's own wiring keeps off: whole on PIN_KEEPOUT_LAYERS, and in a window
# PIN_KEEPOUT_WINDOW wide around each pin on PIN_KEEPOUT_WINDOW_LAYERS, whose supply vias stand in the band; the
# block's wires then reach each pin from inside and leave its outer part to the next level's router
if {[info exists config(PIN_KEEPOUT)]} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set band_low [expr {[$die yMax] - [dbu [setting PIN_KEEPOUT]]}]
    proc keepout_layer {tech name} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "pin keep-out: no layer $name"
        }
        return $layer
    }
    foreach name [setting PIN_KEEPOUT_LAYERS] {
        odb::dbObstruction_create $block [keepout_layer $tech $name] [$die xMin] $band_low [$die xMax] [$die yMax]
    }
    set half [expr {[dbu [setting PIN_KEEPOUT_WINDOW]] / 2}]
    set clearance [dbu [setting PIN_KEEPOUT_CLEARANCE]]
    # supply shapes in the band, which each window keeps clear of
    set supplies {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] <= $band_low} continue
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    lappend supplies [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    set windows 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] != [$die yMax]} {
                    error "pin keep-out: [$bterm getName] is not on the north edge"
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach name [setting PIN_KEEPOUT_WINDOW_LAYERS] {
                    set low [expr {$centre - $half}]
                    set high [expr {$centre + $half}]
                    foreach supply $supplies {
                        lassign $supply layer supply_low supply_high
                        if {$layer ne $name} continue
                        if {$supply_high <= $centre && $supply_high + $clearance > $low} {
                            set low [expr {$supply_high + $clearance}]
                        }
                        if {$supply_low >= $centre && $supply_low - $clearance < $high} {
                            set high [expr {$supply_low - $clearance}]
                        }
                    }
                    if {$low > [$box xMin] || $high < [$box xMax]} {
                        error "pin keep-out: [$bterm getName] lies too near a supply shape on $name"
                    }
                    odb::dbObstruction_create $block [keepout_layer $tech $name] $low $band_low $high [$die yMax]
                    incr windows
                }
            }
        }
    }
    puts "pin keep-out: band of [setting PIN_KEEPOUT] um on [setting PIN_KEEPOUT_LAYERS], $windows windows"
}

save_stage 3_pins
