source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] top_units.tcl]
load_stage 4_scan

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set margin [dbu [setting PARTITION_MARGIN]]

# partitions by row, west to east
set south_row {}
set north_row {}
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] <= $centre_y} {
        lappend south_row $entry
    } else {
        lappend north_row $entry
    }
}
set south_row [lsort -integer -index 0 $south_row]
set north_row [lsort -integer -index 0 $north_row]
set columns [llength $south_row]
set south_y0 [expr {[lindex $south_row 0 1] - $margin}]
set spine_y0 [expr {[lindex $south_row 0 3] + $margin}]
set spine_y1 [expr {[lindex $north_row 0 1] - $margin}]
set strip_y0 [expr {[lindex $north_row 0 3] + $margin}]
set west_x1 [expr {[lindex $south_row 0 0] - $margin}]
set east_x0 [expr {[lindex $south_row end 2] + $margin}]
set middle [expr {$columns / 2}]
set channel_x0 [expr {[lindex $north_row [expr {$middle - 1}] 2] + $margin}]
set channel_x1 [expr {[lindex $north_row $middle 0] - $margin}]

# column adders in the middle third of the spine, each in front of its own column
lassign [setting COLUMN_ADDER] register width
set third [expr {($spine_y1 - $spine_y0) / 3}]
set keepouts {}
for {set column 0} {$column < $columns} {incr column} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$register\[[expr {$column * $width + $bit}]\]"
    }
    lassign [lindex $south_row $column] x0 - x1
    set box [list $x0 [expr {$spine_y0 + $third}] $x1 [expr {$spine_y1 - $third}]]
    fence $block column_adder_$column [unit_cells $block $names] {*}$box
    lappend keepouts $box
}

# cells outside every group cannot stand inside a fence, so a band along each back-end fence is left free for the
# clock tree's buffers, the trunk's way north and repair
set band [dbu [setting FENCE_FREE_BAND]]

# mixer and NCO in the middle channel's north half, where the beam sum leaves the middle adder northwards
lassign [setting MIXER_UNIT] name pattern
fence $block $name [unit_cells $block $pattern] $channel_x0 $spine_y1 [expr {$channel_x1 - $band}] $strip_y0

# CIC, FIR and wall filter along the north strip from the middle channel to the east region, in the order of the
# data, each as long as its share of their cell area
set strip_units {}
set strip_area 0.0
foreach {name pattern} [setting STRIP_UNITS] {
    set cells [unit_cells $block $pattern]
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    lappend strip_units [list $name $cells $area]
    set strip_area [expr {$strip_area + $area}]
}
set x $channel_x0
set length [expr {$east_x0 - $channel_x0}]
foreach unit $strip_units {
    lassign $unit name cells area
    set x1 [expr {$unit eq [lindex $strip_units end] ? $east_x0 : $x + round($length * $area / $strip_area)}]
    fence $block $name $cells $x [expr {$strip_y0 + $band}] $x1 [$die yMax]
    set x $x1
}

# output buffer along the east edge beside the dop_* pins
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

# spare groups: pieces of the die outside the partitions, long ones first; each piece gets the fewest groups, evenly
# spaced on its centre line, that bring every point of it within reach of some group
set pieces {}
lappend pieces [list north [$die xMin] $strip_y0 [$die xMax] [$die yMax]]
lappend pieces [list spine [$die xMin] $spine_y0 [$die xMax] $spine_y1]
lappend pieces [list south [$die xMin] [$die yMin] [$die xMax] $south_y0]
foreach row [list $south_row $north_row] {
    set y0 [expr {[lindex $row 0 1] - $margin}]
    set y1 [expr {[lindex $row 0 3] + $margin}]
    lappend pieces [list west [$die xMin] $y0 $west_x1 $y1]
    for {set column 1} {$column < $columns} {incr column} {
        lappend pieces [list channel [expr {[lindex $row [expr {$column - 1}] 2] + $margin}] $y0 \
            [expr {[lindex $row $column 0] - $margin}] $y1]
    }
    lappend pieces [list east $east_x0 $y0 [$die xMax] $y1]
}

set reach [dbu [expr {[setting SPARE_REACH] - [setting SPARE_PLAN_MARGIN]}]]
set step [dbu [setting SPARE_PLAN_GRID]]

proc covered {x y groups reach} {
    foreach group $groups {
        if {hypot($x - [lindex $group 0], $y - [lindex $group 1]) <= $reach} {
            return 1
        }
    }
    return 0
}

# points of a piece no group reaches, on a grid
proc uncovered {piece groups reach step} {
    lassign $piece - x0 y0 x1 y1
    set count 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
            if {![covered $x $y $groups $reach]} {
                incr count
            }
        }
    }
    return $count
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set planned {}
foreach piece $pieces {
    lassign $piece kind x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    for {set count 0} {1} {incr count} {
        set sites {}
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {round($length * ($index + 0.5) / $count)}]
            if {$along_x} {
                set x [expr {$x0 + $offset}]
                set y [expr {($y0 + $y1) / 2}]
                # in the spine, the groups keep to the lower third beside the column adders' fences
                if {[inside_any $x $y $keepouts]} {
                    set y [expr {$y0 + $third / 2}]
                }
            } else {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {$y0 + $offset}]
            }
            lappend sites [list $x $y $kind]
        }
        if {[uncovered $piece [concat $planned $sites] $reach $step] == 0} break
    }
    set planned [concat $planned $sites]
    puts [format "spares: %s piece %.1f %.1f %.1f %.1f, %d groups" $kind [microns $x0] [microns $y0] [microns $x1] \
        [microns $y1] $count]
}

# a group fills two rows from its planned place eastwards, clear of the taps, and is fixed there; every input, the
# clock included, sits on the group's tie-low net so that the tree and repair leave it alone
set cells_a {}
set cells_b {}
foreach {kind master count} [setting SPARE_GROUP_CELLS] {
    for {set index 1} {$index <= $count} {incr index} {
        set name [expr {$kind eq "tielo" ? $kind : "${kind}_$index"}]
        if {[llength $cells_a] <= [llength $cells_b]} {
            lappend cells_a [list $name $master]
        } else {
            lappend cells_b [list $name $master]
        }
    }
}

proc row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

proc row_width {db cells} {
    set width 0
    foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    return $width
}

proc blocked {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
            return 1
        }
    }
    return 0
}

set tie_master [setting SPARE_TIE_CELL]
set prefix [setting SPARE_PREFIX]
set site_width [dbu [setting SITE_WIDTH]]
set row_height [dbu [setting ROW_HEIGHT]]
set width [expr {max([row_width $db $cells_a], [row_width $db $cells_b])}]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set number 0
set spares [open $::env(LAYOUT_DIR)/4_regions_spares.tsv w]
puts $spares "instance\tcell\tx\ty\tgroup\tpiece"
foreach site $planned {
    lassign $site x y kind
    incr number
    set group [format g%03d $number]
    set row [row_at $block [expr {$y - $row_height}]]
    if {$row eq ""} {
        error "spare group $group: no row at [microns $y]"
    }
    set row_y [[$row getBBox] yMin]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
    for {set tries 0} {[blocked $placed $x $row_y [expr {$x + $width}] [expr {$row_y + 2 * $row_height}]]} {incr tries} {
        if {$tries > 200} {
            error "spare group $group: no free place near [microns $x] [microns $row_y]"
        }
        incr x $site_width
    }
    set tie_net [odb::dbNet_create $block ${prefix}${group}_tie]
    set offset 0
    foreach cells [list $cells_a $cells_b] {
        set cell_x $x
        set cell_row [row_at $block [expr {$row_y + $offset}]]
        foreach cell $cells {
            lassign $cell name master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}${group}_$name]
            $inst setOrient [$cell_row getOrient]
            $inst setLocation $cell_x [expr {$row_y + $offset}]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} continue
                if {[$iterm isOutputSignal] && $name eq "tielo"} {
                    $iterm connect $tie_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            puts $spares [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $master_name [microns $cell_x] \
                [microns [expr {$row_y + $offset}]] $group $kind]
            incr cell_x [$master getWidth]
        }
        incr offset $row_height
    }
    $tie_net setDoNotTouch 1
}
close $spares
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
puts "spares: $number groups planned and placed"

save_stage 4_regions
