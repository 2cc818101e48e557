source [file join [file dirname [info script]] .. load.tcl]

read_layout_libraries
read_db $::env(CHECK_DB)
puts "fact stage [file rootname [file tail $::env(CHECK_DB)]]"
puts "fact sdc begin"
read_layout_constraints
puts "fact sdc end"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc box {rect} {
    format "%.3f %.3f %.3f %.3f" [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

puts "fact die [box [$block getDieArea]]"
puts "fact core [box [$block getCoreArea]]"
puts "fact routing [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# areas as the floorplan counts them: cells of the netlist and macros, without taps and end caps
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isEndCap] || [string match *TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "fact area %.1f %.1f %.1f" $cell_area $macro_area $tap_area]

# macros: outline, orientation, and where their signal pins and read-data pins lie after the orientation
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    set pins [odb::Rect]
    $pins mergeInit
    set read_y {}
    set other_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                $pins merge $rect
                set y [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
                if {[string match rd_out* [$mterm getName]]} {
                    lappend read_y $y
                } else {
                    lappend other_y $y
                }
            }
        }
    }
    set read_mean [expr {[llength $read_y] ? [tcl::mathop::+ {*}$read_y] / [llength $read_y] : "none"}]
    set other_mean [expr {[llength $other_y] ? [tcl::mathop::+ {*}$other_y] / [llength $other_y] : "none"}]
    puts "fact macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus]\
        [box [$inst getBBox]] pins [box $pins] read $read_mean other $other_mean"
}

foreach blockage [$block getBlockages] {
    puts "fact blockage [box [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}
foreach obstruction [$block getObstructions] {
    puts "fact obstruction [[[$obstruction getBBox] getTechLayer] getName] [box [$obstruction getBBox]]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap bpin [$bterm getBPins] {
            lmap shape [$bpin getBoxes] { [$shape getTechLayer] getName }
        }]]
        puts "fact supply_pin [$bterm getName] [join [lsort -unique [concat {*}$layers]] ,]"
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "fact pin [$bterm getName] unplaced"
        continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    puts "fact pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
}

# supply pins of every instance, on a net and of the right kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "fact supply_open [$inst getName] [[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "fact supply_unconnected $unconnected"
foreach net {VDD VSS} {
    puts "fact grid $net [expr {[catch {check_power_grid -net $net} message] ? "fail [string map {\n " "} $message]" : "pass"}]"
}

# timing set-up as the layout's constraints leave it; a port or endpoint that only an exception such as
# set_max_delay bounds is listed by check_setup too, so each listed item is timed once more on its own
proc bounded {kind name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    switch $kind {
        endpoint { set options [list -to [get_pins $pattern]] }
        input { set options [list -from [get_ports $pattern]] }
        output { set options [list -to [get_ports $pattern]] }
        default { return 0 }
    }
    if {[catch {with_output_to_variable text {report_checks -path_delay max {*}$options}}]} {
        return 0
    }
    regexp {slack \((MET|VIOLATED)\)} $text
}

with_output_to_variable text {check_setup -verbose}
set kind other
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match Warning:* $line]} {
        set kind other
        if {[regexp {unconstrained endpoint} $line]} {
            set kind endpoint
        } elseif {[regexp {input port.* missing set_input_delay} $line]} {
            set kind input
        } elseif {[regexp {output port.* missing set_output_delay} $line]} {
            set kind output
        }
        if {$kind eq "other"} {
            puts "fact setup_issue $line"
        }
        continue
    }
    if {$kind ne "other" && [bounded $kind $line]} {
        puts "fact setup_bounded $kind $line"
    } else {
        puts "fact setup_issue $kind $line"
    }
}
puts "fact end"
