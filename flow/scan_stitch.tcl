source [file join [file dirname [info script]] load.tcl]
load_stage 5_global

set block [ord::get_db_block]
set chain_bits [setting SCAN_CHAIN_BITS]
set chain_count [llength $chain_bits]

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set flops [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $flops] < $chain_count} {
    error "[dict size $flops] scan flops for $chain_count chains"
}

# a synchronizer's first stage drives its second stage through inverters and buffers alone (scan inputs aside);
# the pair is kept together in one chain, first stage ahead, so that the first stage never drives anything but
# the second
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
if {![dict size $pairs]} {
    error "no synchronizer matches [setting SCAN_SYNC_PATTERN]"
}

# units to order: single flops, and each synchronizer as one unit at its first stage
set units {}
foreach {name place} $flops {
    if {$name in [dict values $pairs]} continue
    set members [expr {[dict exists $pairs $name] ? [list $name [dict get $pairs $name]] : [list $name]}]
    lappend units [list {*}$place $members]
}

# strips of equal flop count from west to east, taken by the chains in the order of their pins
set units [lsort -integer -index 0 $units]
set total [dict size $flops]
set strips {}
set strip {}
set filled 0
set index 0
foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $chain_count - 1 && $filled >= round(double($total) * ($index + 1) / $chain_count)} {
        lappend strips $strip
        set strip {}
        incr index
    }
}
lappend strips $strip

# each strip is a loop: south along its west half and north along its east half, both in serpentine bands,
# so that a chain starts and ends near the pins on the north edge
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

set chains {}
foreach strip $strips {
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
    lappend chains $order
}

# stitch: port, SI of each flop from the QN before it, port
set scan_in [setting SCAN_IN_PORT]
set scan_out [setting SCAN_OUT_PORT]
set report [open $::env(LAYOUT_DIR)/5_stitch_chains.rpt w]
puts $report [format "%-6s %6s %10s  %s" chain flops wire_um "first .. last"]
foreach bit $chain_bits order $chains {
    set input [$block findBTerm "$scan_in\[$bit\]"]
    set output [$block findBTerm "$scan_out\[$bit\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "no port $scan_in\[$bit\] or $scan_out\[$bit\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in\[$bit\]"]
        $input connect $net
    }
    set wire 0
    set last {}
    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lassign [dict get $flops $name] x y
        if {[llength $last]} {
            set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
    }

    # the port's own driver, which the netlist ties low, now takes the chain's last flop
    set port_net [$output getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$scan_out\[$bit\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$tie_net ne "NULL"} {
        set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts $report [format "%-6s %6d %10.1f  %s .. %s" $bit [llength $order] [microns $wire] [lindex $order 0] [lindex $order end]]
}
close $report

set lengths [lmap order $chains { llength $order }]
puts "scan: [llength $chains] chains of [join $lengths {, }] flops"

save_stage 5_stitch
