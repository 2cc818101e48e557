source [file join [file dirname [info script]] .. load.tcl]
if {[info exists ::env(STAGE_CONFIG)]} {
    read_config $::env(STAGE_CONFIG)
}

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

# spare flops hold later metal-only fixes and stay off the chains, every input tied low, until one is used, so the
# clock, chain and scan-enable rules count the functional flops alone
set spares [expr {[info exists config(SPARE_PREFIX)] ? "[setting SPARE_PREFIX]*" : ""}]

# a spare that a metal-only change has put to use is a functional cell again, held to every rule
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED)]
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
        dict set used_spares [lindex [split $line "\t"] 0] 1
    }
    close $handle
}
proc unused_spare {name} {
    if {$::spares eq "" || ![string match $::spares $name]} {
        return 0
    }
    expr {![dict exists $::used_spares [lindex [split $name /] 0]]}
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
        } elseif {$spares ne "" && [regexp {unclocked register/latch pin} $line]} {
            set kind unclocked
            continue
        }
        if {$kind eq "other"} {
            puts "fact setup_issue $line"
        }
        continue
    }
    if {$kind eq "unclocked"} {
        puts "fact [expr {[unused_spare $line] ? "setup_spare" : "setup_issue"}] unclocked $line"
        continue
    }
    if {[regexp {^\[WARNING STA-3793\]} $line]} {
        # constants on a timing model's pins: the model keeps the arcs of every mode, so it can only time more
        # paths than the partition's netlist has in this mode; flat timing reads the netlists themselves
        puts "fact setup_note $line"
        continue
    }
    if {$kind ne "other" && [bounded $kind $line]} {
        puts "fact setup_bounded $kind $line"
    } else {
        puts "fact setup_issue $kind $line"
    }
}

# scan chains, traced from each scan input through buffers and inverters to the scan output
proc scan_sinks {net {pin SI}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "[setting SCAN_OUT_PORT]\\\[*" [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq $pin} {
                    lappend sinks [list flop [$inst getName]]
                }
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || [scan_gate $inst $iterm]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[dict exists $::block_chains [[$iterm getMTerm] getName]] && [[$inst getMaster] isBlock]} {
                lappend sinks [list block [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# at the top, a chain passes the AND gates that hold it to the scan mode, and the partitions' own chains, whose
# lengths their stitching report gives
set block_chains {}
set scan_mode_nets {}
if {[info exists config(SCAN_MODE_PORT)] && [info exists ::env(PARTITION_CHAINS)]} {
    set nets [list [[[ord::get_db_block] findBTerm [setting SCAN_MODE_PORT]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        dict set scan_mode_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set handle [open $::env(PARTITION_CHAINS)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\d+)\s+(\d+)\s} $line -> bit length]} {
            dict set block_chains "[setting SCAN_IN_PORT]\[$bit\]" [list $bit $length]
        }
    }
    close $handle
}

proc scan_gate {inst iterm} {
    if {![dict size $::scan_mode_nets] || ![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [dict exists $::scan_mode_nets [$other getNet]]} {
            return 1
        }
    }
    return 0
}

proc drives_only {net target} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] eq $target} continue
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                return 0
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}

if {[info exists config(SCAN_CHAIN_BITS)]} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[unused_spare [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] ""
        }
    }

    # scan enable through its tree of buffers and inverter pairs
    set enabled {}
    set nets [list [list [[$block findBTerm [setting SCAN_ENABLE_PORT]] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
                dict set enabled [$inst getName] 1
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
                    }
                }
            }
        }
    }
    puts "fact scan_flops [dict size $scan_flops] enabled [dict size $enabled]"

    set chained {}
    set scan_out [setting SCAN_OUT_PORT]
    foreach bit [setting SCAN_CHAIN_BITS] {
        set input [$block findBTerm "[setting SCAN_IN_PORT]\[$bit\]"]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set order {}
        set blocks {}
        set inside 0
        set end "open"
        while {$net ne "NULL"} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set end [expr {[llength $sinks] ? "fork" : "open"}]_after_[llength $order]_flops
                break
            }
            lassign [lindex $sinks 0] kind name pin
            if {$kind eq "block"} {
                lassign [dict get $block_chains $pin] block_bit length
                if {"$name/$block_bit" in $blocks} {
                    set end "loop_at_$name"
                    break
                }
                lappend blocks "$name/$block_bit"
                incr inside $length
                set net [[[$block findInst $name] findITerm "$scan_out\[$block_bit\]"] getNet]
                continue
            }
            if {$kind eq "port"} {
                set end [expr {$name eq "$scan_out\[$bit\]" ? "port" : "wrong_port_$name"}]
                break
            }
            if {[dict exists $chained $name] || $name in $order} {
                set end "loop_at_$name"
                break
            }
            lappend order $name
            set net [[[$block findInst $name] findITerm QN] getNet]
        }
        foreach name $order {
            dict set chained $name $bit
        }
        puts "fact chain $bit [expr {[llength $order] + $inside}] $end [lindex $order 0] [lindex $order end]"
    }
    puts "fact scan_unchained [expr {[dict size $scan_flops] - [dict size $chained]}]"

    # a synchronizer's first stage must feed its own second stage alone, through the chain as well
    foreach name [dict keys $scan_flops [setting SCAN_SYNC_PATTERN]] {
        set qn [[[$block findInst $name] findITerm QN] getNet]
        set next [lsearch -inline -glob [scan_sinks $qn D] [list flop [setting SCAN_SYNC_PATTERN]]]
        if {$next eq ""} {
            puts "fact sync_stage $name last"
        } elseif {[drives_only $qn [lindex $next 1]]} {
            puts "fact sync_stage $name first alone"
        } else {
            puts "fact sync_stage $name first shared"
        }
    }
}

# fences: the members of each group, and those outside their region
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes [$region getBoundaries]
    set members 0
    set outside 0
    set placed 0
    set placed_outside 0
    foreach inst [$group getInsts] {
        incr members
        set bbox [$inst getBBox]
        set inside 0
        foreach box $boxes {
            if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin]
                    && [$bbox yMax] <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr outside
        }
        if {[$inst isPlaced]} {
            incr placed
            if {!$inside} {
                incr placed_outside
            }
        }
    }
    puts "fact fence [$group getName] $members $outside"
    puts "fact fence_placed [$group getName] $placed $placed_outside"
}

# regions' boxes, one line a box
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts "fact region [$region getName] [box $box]"
    }
}

# routed design: wires, the router's own rules, antennas and fill
if {[info exists ::env(CHECK_ROUTED)]} {
    puts "fact routed [design_is_routed]"
    set report [file rootname $::env(CHECK_DB)]_check_drc.rpt
    drt::check_drc -output_file $report
    set handle [open $report]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "fact router_markers $markers"
    puts "fact antennas [check_antennas]"
    puts "fact placement [expr {[catch {check_placement} message] ? "fail [string map {\n " "} $message]" : "pass"}]"

    set row_area 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set row_area [expr {$row_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
    }
    set fillers 0
    set covered 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[lsearch -exact [setting FILL_CELLS] [$master getName]] >= 0} {
            incr fillers
        }
        set covered [expr {$covered + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "fact fill %d %.3f" $fillers [expr {$row_area - $covered}]]
}

puts "fact end"
