source [file join [file dirname [info script]] load.tcl]
load_stage 4_scan

# test controls are freed so that scan-enable, bypass and bist paths are placed for timing as well
unset_case_analysis [get_ports [setting TEST_CONTROL_PORTS]]

set block [ord::get_db_block]
set die [$block getDieArea]
set margin [dbu [setting PARTITION_MARGIN]]

# the spine lies between the two rows of partitions
set columns {}
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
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

# registers by name, and the gates whose every load is already among them; a name with a leading minus
# takes registers out again
proc unit_cells {block names} {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set kept 0
        foreach pattern $names {
            if {[string index $pattern 0] eq "-"} {
                if {[string match [string range $pattern 1 end]* $name]} {
                    set kept 0
                    break
                }
            } elseif {[string first * $pattern] >= 0 ? [string match $pattern* $name] : [string first $pattern $name] == 0} {
                set kept 1
            }
        }
        if {$kept} {
            dict set members $inst 1
        }
    }
    set queue [dict keys $members]
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set gate [$driver getInst]
                    if {[dict exists $members $gate] || [[$gate getMaster] isSequential] || [$gate isFixed]} {
                        continue
                    }
                    set inside 1
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set inside 0
                            break
                        }
                    }
                    if {$inside} {
                        dict set members $gate 1
                        lappend next $gate
                    }
                }
            }
        }
        set queue $next
    }
    return [dict keys $members]
}

proc fence {block name cells x0 y0 x1 y1} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    set box_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    puts [format "region %s: %d cells, %.1f um2 in %.1f um2" $name [llength $cells] $area $box_area]
}

# each column adder sits in the middle third of the spine in front of its own column; left free, its result
# register goes next to the middle adder and its input wires run across half the die, and over the whole
# spine height it pushes the strobe registers of the same column out
lassign [setting COLUMN_ADDER] register width
set third [expr {($spine_y1 - $spine_y0) / 3}]
for {set column 0} {$column < [llength $columns]} {incr column} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$register\[[expr {$column * $width + $bit}]\]"
    }
    lassign [lindex $columns $column] x0 x1
    fence $block column_adder_$column [unit_cells $block $names] \
        $x0 [expr {$spine_y0 + $third}] $x1 [expr {$spine_y1 - $third}]
}

# output buffer along the east edge beside the dop_* pins; left free, it sat in the middle channel, 300 um
# from dop_ready
set pin_y0 [$die yMax]
set pin_y1 [$die yMin]
foreach bterm [$block getBTerms] {
    if {[string match [setting OUTPUT_PINS] [$bterm getName]]} {
        set box [$bterm getBBox]
        set pin_y0 [expr {min($pin_y0, [$box yMin])}]
        set pin_y1 [expr {max($pin_y1, [$box yMax])}]
    }
}
lassign [setting OUTPUT_BOX] output_width output_extension
fence $block output [unit_cells $block [setting OUTPUT_UNIT]] [expr {[$die xMax] - [dbu $output_width]}] \
    [expr {$pin_y0 - [dbu $output_extension]}] [$die xMax] [expr {$pin_y1 + [dbu $output_extension]}]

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
