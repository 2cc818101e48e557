source [file join [file dirname [info script]] top_load.tcl]
load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_in [setting SCAN_IN_PORT]
set scan_out [setting SCAN_OUT_PORT]
set gate_master [$db findMaster [setting SCAN_GATE_CELL]]
set buffer_master [$db findMaster [setting SCAN_BUFFER_CELL]]
set mode_net [[$block findBTerm [setting SCAN_MODE_PORT]] getNet]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# scan flops and their places
set flops {}
# spare flops stay off the chains, with their clock and scan pins tied
set spare_prefix [expr {[info exists config(SPARE_PREFIX)] ? [setting SPARE_PREFIX] : ""}]
foreach inst [$block getInsts] {
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] [center [$inst getBBox]]
    }
}

# synchronizer pairs stay together, first stage ahead, as in the partition
proc next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? [[$load getInst] getName] : ""}]
        }
        if {![regexp {^(INV|CKINV|BUF|HB)} [$master getName]]} {
            return ""
        }
        set output ""
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            return ""
        }
        set net $output
    }
}

set pairs {}
foreach name [dict keys $flops [setting SCAN_SYNC_PATTERN]] {
    set second [next_flop [$block findInst $name]]
    if {$second ne "" && [string match [setting SCAN_SYNC_PATTERN] $second]} {
        dict set pairs $name $second
        puts "scan: synchronizer $name -> $second kept in one piece"
    }
}
if {[dict size $pairs] != [setting SCAN_SYNC_COUNT]} {
    error "[dict size $pairs] synchronizers match [setting SCAN_SYNC_PATTERN], expected [setting SCAN_SYNC_COUNT]"
}

set units {}
foreach {name place} $flops {
    if {$name in [dict values $pairs]} continue
    set members [expr {[dict exists $pairs $name] ? [list $name [dict get $pairs $name]] : [list $name]}]
    lappend units [list {*}$place $members]
}

# partition chain lengths, from the partition's own stitching report
set partition_chains {}
set handle [open $::env(PARTITION_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> bit length]} {
        dict set partition_chains $bit $length
    }
}
close $handle
set join_bits [setting SCAN_JOIN_BITS]
foreach bit $join_bits {
    if {![dict exists $partition_chains $bit]} {
        error "$::env(PARTITION_CHAINS) gives no length for chain $bit"
    }
}

# trims: every port chain comes out at the mean length, and the top's own chains share the rest
set columns [setting SCAN_JOIN_COLUMNS]
set own_bits [setting SCAN_OWN_BITS]
set partition_flops [tcl::mathop::+ {*}[dict values $partition_chains]]
set mean [expr {double([dict size $flops] + 2 * $columns * $partition_flops) / ($columns * [llength $join_bits] + [llength $own_bits])}]
set trims {}
foreach bit $join_bits {
    set trim [expr {round($mean - 2 * [dict get $partition_chains $bit])}]
    if {$trim < 1} {
        error "chain $bit needs no trim at a mean of $mean"
    }
    dict set trims $bit $trim
}

# partition rows and the spine between them
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting MACRO_MASTER]} {
        dict set parts [$inst getName] $inst
    }
}
proc part {index} {
    global parts
    dict get $parts "u_part$index"
}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
for {set column 0} {$column < $columns} {incr column} {
    set spine_low [expr {max($spine_low, [[[part $column] getBBox] yMax])}]
    set spine_high [expr {min($spine_high, [[[part [expr {$column + $columns}]] getBBox] yMin])}]
}
puts "scan: spine from [microns $spine_low] to [microns $spine_high] um"

# column bounds run to the middle of each channel
set bounds {}
for {set column 0} {$column < $columns} {incr column} {
    set box [[part $column] getBBox]
    set west [$box xMin]
    set east [$box xMax]
    if {$column > 0} {
        set west [expr {([[[part [expr {$column - 1}]] getBBox] xMax] + $west) / 2}]
    }
    if {$column < $columns - 1} {
        set east [expr {($east + [[[part [expr {$column + 1}]] getBBox] xMin]) / 2}]
    }
    lappend bounds [list $west $east]
}

proc pin_place {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[$inst getName]/$pin has no shape"
    }
    list $x $y
}

# each column's trims take its own spine registers first, then the registers nearest the north partition's scan
# outputs outside the spine, since the spine holds fewer registers than the trims need, and other columns' spine
# registers last; they are split by x in the order of the chains' pins
set taken {}
set trim_orders {}
for {set column 0} {$column < $columns} {incr column} {
    set north [part [expr {$column + $columns}]]
    set pins {}
    foreach bit $join_bits {
        lappend pins [pin_place $north "$scan_out\[$bit\]"]
    }
    set anchor [list [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}] \
        [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]]
    lassign [lindex $bounds $column] west east
    set pool {}
    foreach unit $units {
        lassign $unit x y members
        if {[llength $members] != 1 || [dict exists $taken [lindex $members 0]]} continue
        set spine [expr {$y > $spine_low && $y < $spine_high}]
        set rank [expr {!$spine ? 1 : ($x >= $west && $x < $east) ? 0 : 2}]
        lappend pool [list $rank [distance [list $x $y] $anchor] $x $y [lindex $members 0]]
    }
    set needed [tcl::mathop::+ {*}[dict values $trims]]
    set chosen [lrange [lsort -integer -index 0 [lsort -integer -index 1 $pool]] 0 $needed-1]
    if {[llength $chosen] < $needed} {
        error "column $column has [llength $chosen] registers for $needed trim places"
    }
    set own [llength [lsearch -all -index 0 $chosen 0]]
    puts "scan: column $column trims take $needed registers, $own of them from its own spine"
    foreach item $chosen {
        dict set taken [lindex $item 4] $column
    }

    set chosen [lsort -integer -index 2 $chosen]
    set by_pin [lsort -integer -index 1 [lmap bit $join_bits { list $bit [lindex [pin_place $north "$scan_out\[$bit\]"] 0] }]]
    set start 0
    foreach item $by_pin {
        set bit [lindex $item 0]
        set group [lrange $chosen $start [expr {$start + [dict get $trims $bit] - 1}]]
        incr start [dict get $trims $bit]

        # nearest neighbour from the north partition's scan output
        set here [pin_place $north "$scan_out\[$bit\]"]
        set order {}
        while {[llength $group]} {
            set best 0
            set best_distance ""
            set index 0
            foreach candidate $group {
                set gap [distance $here [lrange $candidate 2 3]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
                incr index
            }
            set candidate [lindex $group $best]
            set group [lreplace $group $best $best]
            lappend order [lindex $candidate 4]
            set here [lrange $candidate 2 3]
        }

        dict set trim_orders [expr {$column * [llength $join_bits] + $bit}] [list $column $bit $order]
    }
}

# own chains: strips of equal flop count from west to east, each a loop of serpentine bands
set rest [lsort -integer -index 0 [lmap unit $units {
    expr {[dict exists $taken [lindex [lindex $unit 2] 0]] ? [continue] : $unit}
}]]
set total [tcl::mathop::+ {*}[lmap unit $rest { llength [lindex $unit 2] }]]
set strips {}
set strip {}
set filled 0
set index 0
foreach unit $rest {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < [llength $own_bits] - 1 && $filled >= round(double($total) * ($index + 1) / [llength $own_bits])} {
        lappend strips $strip
        set strip {}
        incr index
    }
}
lappend strips $strip

set band [dbu [setting SCAN_BAND_HEIGHT]]
proc serpentine {units band downward} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set order {}
    set flip 0
    foreach row [lsort -integer -[expr {$downward ? "decreasing" : "increasing"}] [dict keys $rows]] {
        lappend order {*}[lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 0 [dict get $rows $row]]
        set flip [expr {!$flip}]
    }
    return $order
}

set own_orders {}
foreach bit $own_bits strip $strips {
    set xs [lsort -integer [lmap unit $strip { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $strip {
        if {[lindex $unit 0] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    set order {}
    foreach unit [concat [serpentine $west $band 1] [serpentine $east $band 0]] {
        lappend order {*}[lindex $unit 2]
    }
    dict set own_orders $bit $order
}

# threads a list of flops from a net; returns the net of the last QN and the wire length in dbu
proc thread {net order from} {
    global block flops
    set wire 0
    set here $from
    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        set place [dict get $flops $name]
        set wire [expr {$wire + [distance $here $place]}]
        set here $place
    }
    list $net $wire $here
}

# removes buffers and inverters left driving nothing
proc sweep {net} {
    global block
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} break
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

proc scan_gate {name input place} {
    global block gate_master mode_net
    set gate [odb::dbInst_create $block $gate_master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $mode_net
    $gate setLocation [lindex $place 0] [lindex $place 1]
    $gate setPlacementStatus PLACED
    return $gate
}

set report [open $::env(LAYOUT_DIR)/6_stitch_chains.rpt w]
puts $report [format "%-6s %6s %6s %6s %6s %10s  %s" chain south north trim flops wire_um "first .. last"]

# port chains: u_partN chain k and u_partN+4 chain k as the RTL joins them, then the trim ahead of the output gate;
# a trim between the partitions would change a partition's scan input, which the equivalence check compares
set lengths {}
foreach key [lsort -integer [dict keys $trim_orders]] {
    lassign [dict get $trim_orders $key] column bit order
    set north [part [expr {$column + $columns}]]
    set start [[$north findITerm "$scan_out\[$bit\]"] getNet]
    set loads [lmap iterm [$start getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
        error "[$north getName]/$scan_out\[$bit\] drives nothing"
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    lassign [thread $start $order [pin_place $north "$scan_out\[$bit\]"]] net wire here

    # the old loads, the output gate among them, get a net of their own behind a buffer
    set buffer [odb::dbInst_create $block $buffer_master "scan_trim_buffer_$key"]
    [$buffer findITerm A] connect $net
    set trimmed [odb::dbNet_create $block "scan_trim_$key"]
    [$buffer findITerm Y] connect $trimmed
    foreach iterm $loads {
        $iterm connect $trimmed
    }
    $buffer setLocation [lindex $here 0] [lindex $here 1]
    $buffer setPlacementStatus PLACED
    set target [center [[[lindex $loads 0] getInst] getBBox]]
    set wire [expr {$wire + [distance $here $target]}]

    set part_length [dict get $partition_chains $bit]
    set length [expr {2 * $part_length + [llength $order]}]
    lappend lengths $length
    puts $report [format "%-6d %6d %6d %6d %6d %10.1f  %s .. %s" $key $part_length $part_length [llength $order] $length \
        [microns $wire] [lindex $order 0] [lindex $order end]]
}

# own chains, with their ports gated by the scan mode like the port chains' in the RTL
foreach bit $own_bits {
    set order [dict get $own_orders $bit]
    set input [$block findBTerm "$scan_in\[$bit\]"]
    set output [$block findBTerm "$scan_out\[$bit\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "no port $scan_in\[$bit\] or $scan_out\[$bit\]"
    }
    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "$scan_in\[$bit\]"]
        $input connect $port_net
    }
    set place [center [$input getBBox]]
    set gate [scan_gate "scan_in_gate_$bit" $port_net $place]
    set gated [odb::dbNet_create $block "scan_in_gated_$bit"]
    [$gate findITerm Y] connect $gated
    lassign [thread $gated $order $place] net wire here

    # the tied buffer in front of the output port gives way to the gate
    set out_net [$output getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$scan_out\[$bit\] is not driven by a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    set place [center [$driver getBBox]]
    odb::dbInst_destroy $driver
    sweep $tie_net
    set gate [scan_gate "scan_out_gate_$bit" $net $place]
    [$gate findITerm Y] connect $out_net
    set wire [expr {$wire + [distance $here $place]}]

    lappend lengths [llength $order]
    puts $report [format "%-6d %6s %6s %6d %6d %10.1f  %s .. %s" $bit - - [llength $order] [llength $order] \
        [microns $wire] [lindex $order 0] [lindex $order end]]
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / double([tcl::mathfunc::min {*}$lengths]) - 1)}]
puts $report [format "%d chains of %d to %d flops, %.1f%% apart" [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
close $report
if {$spread > [setting SCAN_BALANCE]} {
    error "port chains are $spread% apart"
}
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

buffer_bare_ports [setting PORT_BUFFER_CELL]

detailed_placement
global_connect
check_placement -verbose

save_stage 6_stitch
