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

