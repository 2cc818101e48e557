source [file join [file dirname [info script]] load.tcl]
load_stage 4_scan

# test controls are freed so that scan-enable, bypass and bist paths are placed for timing as well
unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]

# each column adder is fenced into the spine in front of its own column, with the gates that feed only it;
# left free, the placer puts its result register next to the middle adder and the adder's input wires run
# across half the die
if {[info exists config(COLUMN_ADDER)]} {
    set block [ord::get_db_block]
    set margin [dbu [setting PARTITION_MARGIN]]
    set die [$block getDieArea]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set columns {}
    set spine_y0 [$die yMin]
    set spine_y1 [$die yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $centre_y} {
            lappend columns [list [$box xMin] [$box xMax]]
            set spine_y0 [expr {max($spine_y0, [$box yMax] + $margin)}]
        } else {
            set spine_y1 [expr {min($spine_y1, [$box yMin] - $margin)}]
        }
    }
    set columns [lsort -real -index 0 $columns]
    lassign [setting COLUMN_ADDER] register width

    for {set column 0} {$column < [llength $columns]} {incr column} {
        set members {}
        for {set bit 0} {$bit < $width} {incr bit} {
            set name "$register\[[expr {$column * $width + $bit}]\]"
            foreach inst [$block getInsts] {
                if {[string first $name [string map {\\ {}} [$inst getName]]] == 0} {
                    lappend members $inst
                }
            }
        }

        # gates whose every output reaches only this column's registers join them
        set fenced {}
        foreach inst $members {
            dict set fenced $inst 1
        }
        set queue $members
        while {[llength $queue]} {
            set next {}
            foreach inst $queue {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    foreach driver [$net getITerms] {
                        if {![$driver isOutputSignal]} {
                            continue
                        }
                        set gate [$driver getInst]
                        if {[dict exists $fenced $gate] || [[$gate getMaster] isSequential] || [$gate isFixed]} {
                            continue
                        }
                        set inside 1
                        foreach load [$net getITerms] {
                            if {[$load isInputSignal] && ![dict exists $fenced [$load getInst]]} {
                                set inside 0
                            }
                        }
                        if {$inside} {
                            dict set fenced $gate 1
                            lappend next $gate
                        }
                    }
                }
            }
            set queue $next
        }

        lassign [lindex $columns $column] x0 x1
        set region [odb::dbRegion_create $block "column_adder_$column"]
        $region setRegionType INCLUSIVE
        set third [expr {($spine_y1 - $spine_y0) / 3}]
        odb::dbBox_create $region $x0 [expr {$spine_y0 + $third}] $x1 [expr {$spine_y1 - $third}]
        set group [odb::dbGroup_create $region "column_adder_$column"]
        foreach inst [dict keys $fenced] {
            $group addInst $inst
        }
        puts "column adder $column: [dict size $fenced] cells fenced"
    }
}

set options {}
if {[setting GPL_TIMING_DRIVEN]} {
    lappend options -timing_driven
}
if {[info exists config(GPL_ROUTABILITY_DRIVEN)] && [setting GPL_ROUTABILITY_DRIVEN]} {
    lappend options -routability_driven
}
global_placement {*}$options -density [setting PLACE_DENSITY]
global_connect

save_stage 5_global
