# The tree balances a partition's registers against the top's mean, which the crowded east region pulls late.
# Buffers on the partition's clock pin move its registers to the spine registers beside it, with which it
# exchanges every lane and partial sum.
proc spine_neighbour_mean {partition} {
    set block [ord::get_db_block]
    set box [[$block findInst $partition] getBBox]
    set low 0
    set high [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} continue
        set other [$inst getBBox]
        if {[$other yMax] < ([[$block getDieArea] yMax] / 2)} {
            set low [expr {max($low, [$other yMax])}]
        } else {
            set high [expr {min($high, [$other yMin])}]
        }
    }
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < $low || $y > $high} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no spine register beside $partition"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc partition_clock_align {} {
    set block [ord::get_db_block]
    set insertion [partition_insertion [string tolower [lindex [setting TIMING_CORNERS] 0]]]
    set cell [setting PARTITION_CLOCK_BUFFER]
    estimate_parasitics -placement
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq [setting MACRO_MASTER] ? [$inst getName] : [continue]} }]] {
        set target [spine_neighbour_mean $inst]
        set pin [[$block findInst $inst] findITerm clk]
        lassign [$pin getAvgXY] found x y
        set added 0
        while {$added < [setting PARTITION_CLOCK_MAX_BUFFERS]} {
            set arrival [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $insertion}]
            if {$target - $arrival < [setting PARTITION_CLOCK_STEP] / 2.0} break
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $inst/clk] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clkbuf_partition_${inst}_$added -net_name clknet_partition_${inst}_$added]
            estimate_parasitics -placement

            # a buffer that leaves the partition further from the spine than before is taken out again
            set moved [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $insertion}]
            if {abs($target - $moved) >= abs($target - $arrival)} {
                remove_buffers [get_full_name $buffer]
                estimate_parasitics -placement
                break
            }
            incr added
        }
        set arrival [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $insertion}]
        puts [format "partition clock: %s registers at %.1f ps after %d buffers, spine beside it at %.1f ps" \
            $inst $arrival $added $target]
    }
    detailed_placement
}

# on extracted wires the top's tree comes out faster than its estimate while a partition's own insertion stays,
# so a partition can end up later than the spine beside it: its clock-pin buffers go again where that brings it
# nearer to the spine
proc partition_clock_trim {} {
    set block [ord::get_db_block]
    set insertion [partition_insertion [string tolower [lindex [setting TIMING_CORNERS] 0]]]
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq [setting MACRO_MASTER] ? [$inst getName] : [continue]} }]] {
        set target [spine_neighbour_mean $inst]
        set removed 0
        while 1 {
            set arrival [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $insertion}]
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $inst/clk]] \
                -filter "direction == output"] 0]
            if {$driver eq ""} break
            set buffer [get_full_name [get_cells -of_objects $driver]]
            if {![string match clkbuf_partition_* $buffer]} break
            set delay [expr {[get_property $driver arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
            if {$arrival - $target <= $delay / 2.0} break
            remove_buffers $buffer
            incr removed
        }
        set arrival [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $insertion}]
        puts [format "partition clock: %s registers at %.1f ps after %d buffers taken out, spine beside it at %.1f ps" \
            $inst $arrival $removed $target]
    }
}

# registers on port paths must sit within the sign-off window around the registers' mean; early ones get buffers
# on their own clock pins, since the tree builder ignores latencies set on pins
proc port_register_align {} {
    set block [ord::get_db_block]
    set cell [setting PARTITION_CLOCK_BUFFER]
    estimate_parasitics -placement
    set mean [register_mean]
    set inputs [get_ports [setting PORT_REGISTER_INPUTS]]
    set outputs [get_ports [setting PORT_REGISTER_OUTPUTS]]
    set registers [lsort -unique [concat \
        [lmap pin [get_fanout -from $inputs -endpoints_only] { get_full_name [get_cells -of_objects $pin] }] \
        [lmap pin [get_fanin -to $outputs -startpoints_only] { get_full_name [get_cells -of_objects $pin] }]]]
    set moved 0
    foreach name $registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set added 0
        while {$added < [setting PARTITION_CLOCK_MAX_BUFFERS]} {
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            if {$mean - $arrival < [setting PORT_REGISTER_WINDOW]} break
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location [list [microns $x] [microns $y]] \
                -buffer_name clkbuf_port_$moved -net_name clknet_port_$moved
            incr added
            incr moved
            estimate_parasitics -placement
        }
    }
    puts [format "port registers: %d, %d clock buffers added, mean %.1f ps" [llength $registers] $moved $mean]
    detailed_placement
}

proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq [setting MACRO_MASTER]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# the sign-off's timing puts the partitions' registers later against the top's boundary registers than the flow's
# extraction does (13.4 ps at SS on the 2.0 top), and a partition with no buffer of its own can only come earlier
# by a level of the tree: its clock pin moves from its leaf buffer's net to the net that feeds that buffer while
# it stays later than the spine beside it less PARTITION_CLOCK_LEAD
proc partition_clock_raise {} {
    set insertion [partition_insertion [string tolower [lindex [setting TIMING_CORNERS] 0]]]
    foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting MACRO_MASTER]" *] {
            get_full_name $cell }]] {
        set target [expr {[spine_neighbour_mean $inst] - [setting PARTITION_CLOCK_LEAD]}]
        set pin [get_pins $inst/clk]
        set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set raised 0
        set delay 0.0
        if {$driver ne ""} {
            set buffer [get_cells -of_objects $driver]
            set input [lindex [get_pins -quiet -of_objects $buffer -filter "direction == input"] 0]
            set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
            if {[string match clkbuf_* [get_full_name $buffer]] && $arrival - $target > $delay / 2.0} {
                set iterm [[ord::get_db_block] findITerm $inst/clk]
                set parent [[[ord::get_db_block] findITerm [get_full_name $input]] getNet]
                $iterm disconnect
                $iterm connect $parent
                set raised 1

                # a leaf left without a load goes
                set leaf [[ord::get_db_block] findInst [get_full_name $buffer]]
                set net [[$leaf findITerm Y] getNet]
                if {[llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $leaf
                    odb::dbNet_destroy $net
                }
            }
        }
        puts [format "partition clock: %s registers at %.1f ps, %s (%.1f ps), spine beside it less the lead at %.1f ps" \
            $inst $arrival [expr {$raised ? "raised past its leaf" : "kept"}] $delay $target]
    }
}
