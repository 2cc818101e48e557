# the clock-tree stage calls this before clock_tree_synthesis, so that the SRAMs get no macro tree of their own,
# and sram_clock_attach after it; where a clock gate drives the SRAM's pin, the gate's clock input is taken off instead
proc sram_clock_detach {} {
    set ::sram_clock_pins {}
    set ::sram_clock_gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/clk is on no net"
        }
        set gate [sram_clock_gate $net]
        if {$gate ne ""} {
            set iterm [$gate findITerm CLK]
            set net [$iterm getNet]
            dict set ::sram_clock_gates [$inst getName] [$gate getName]
        }
        lappend ::sram_clock_pins [$inst getName] [$net getName]
        $iterm disconnect
    }
    puts "sram clock: [expr {[llength $::sram_clock_pins] / 2}] pins taken off the clock net,\
        [dict size $::sram_clock_gates] of them behind a clock gate"
}

# the clock gate that drives an SRAM's clock net alone, or nothing
proc sram_clock_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        if {[llength [$net getITerms]] != 2} {
            error "[$net getName] drives more than the SRAM's clock pin"
        }
        return $driver
    }
    return ""
}

proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# late clock arrivals at the registers' clock pins, macros left out
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq [setting MACRO_MASTER]} continue
        set arrival [clock_arrival [get_full_name $pin]]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no register has a clock arrival"
    }
    return $arrivals
}

proc register_mean_arrival {} {
    set arrivals [register_arrivals]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# taps: outputs of the tree's buffers and inverters below a root net, in true polarity and never behind a clock gate
proc clock_taps {root} {
    set taps {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $master] || [string match clkbuf_sram_* [$inst getName]]} continue
            set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {!$flip} {
                    lassign [$inst getLocation] x y
                    lappend taps [list [$output getNet] [$inst getName]/[[$output getMTerm] getName] $x $y]
                }
                lappend nets [list [$output getNet] $flip]
            }
        }
    }
    return $taps
}

# each SRAM clock pin gets a pair of buffers of its own: one beside the pin, since the pins lie 84 um from the
# logic and the pin's load must not hang on that wire, and one beside the tree point that feeds it, so that the
# wire does not hang on the tree either; the tree point is chosen so that the pin comes SRAM_CLOCK_ADVANCE ahead
# of the registers' mean, because the SRAM needs 50 ps of hold on every input
proc sram_clock_attach {} {
    set block [ord::get_db_block]
    set cells [setting SRAM_CLOCK_BUFFER]
    set master [[ord::get_db] findMaster [lindex $cells 0]]
    set offset [dbu [setting SRAM_CLOCK_BUFFER_OFFSET]]
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - [setting SRAM_CLOCK_ADVANCE]}]

    foreach {name root} $::sram_clock_pins {
        set macro [$block findInst $name]
        lassign [[$macro findITerm clk] getAvgXY] ok x y
        set box [$macro getBBox]
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset - [$master getWidth] : [$box xMax] + $offset}]
        set y [expr {$y - [$master getHeight] / 2}]

        # the timer must see every change, so the buffers and their nets are made through the timer's commands
        set stem "clkbuf_sram_[string map {. _} $name]"
        if {[dict exists $::sram_clock_gates $name]} {
            set gate [dict get $::sram_clock_gates $name]
            set feed $gate/CLK
        } else {
            set gate ""
            set feed $name/clk
        }
        connect_pin $root $feed
        set made [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/clk] \
            -location [list [microns $x] [microns $y]] -buffer_name ${stem}_pin -net_name "clknet_sram_[string map {. _} $name]"]
        set pin_buffer [get_full_name $made]

        # a gate sits on the far side of the pin buffer from the macro and drives it, and the wire feeds the gate
        if {$gate ne ""} {
            set gate_inst [$block findInst $gate]
            set gate_x [expr {$x < [$box xMin] ? $x - [[$gate_inst getMaster] getWidth] : $x + [$master getWidth]}]
            $gate_inst setLocation $gate_x $y
            $gate_inst setPlacementStatus PLACED
            set feed $gate/CLK
        } else {
            set feed $pin_buffer/A
        }
        set made [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $feed] \
            -location [list [microns $x] [microns $y]] -buffer_name ${stem}_tap -net_name "clknet_sram_wire_[string map {. _} $name]"]
        set buffer [$block findInst [get_full_name $made]]

        # the taps whose arrival puts the pin nearest the target are tried in turn with each buffer size, the
        # buffer beside the tap, and the one that measures best is kept
        estimate_parasitics -placement
        set through [clock_arrival $name/clk]
        set ranked {}
        foreach tap [clock_taps [$block findNet $root]] {
            lassign $tap tap_net tap_pin tap_x tap_y
            set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
            lappend ranked [list [expr {abs([clock_arrival $tap_pin] + $through - $target)}] $tap_net $tap_pin $distance \
                $tap_x $tap_y]
        }
        set best ""
        foreach tap [lrange [lsort -real -index 0 $ranked] 0 [setting SRAM_CLOCK_TRIALS]-1] {
            lassign $tap estimate tap_net tap_pin distance tap_x tap_y
            disconnect_pin [[[$buffer findITerm A] getNet] getName] [$buffer getName]/A
            connect_pin [$tap_net getName] [$buffer getName]/A
            $buffer setLocation $tap_x $tap_y
            foreach cell $cells {
                replace_cell [$buffer getName] $cell
                estimate_parasitics -placement
                set arrival [clock_arrival $name/clk]
                # within the tolerance, 1 ps of arrival weighs as much as 2 um of clock wire, since long wires are
                # estimated worst; a gate's delay leaves few taps early enough, so a miss beyond it outweighs any wire
                set miss [expr {abs($arrival - $target)}]
                if {$miss > [setting SRAM_CLOCK_TOLERANCE]} {
                    set cost [expr {1000.0 + $miss}]
                } else {
                    set cost [expr {$miss + $distance / 2.0}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $tap_net $tap_pin $arrival $cell $tap_x $tap_y]
                }
            }
        }
        lassign $best cost tap_net tap_pin arrival cell tap_x tap_y
        replace_cell [$buffer getName] $cell
        disconnect_pin [[[$buffer findITerm A] getNet] getName] [$buffer getName]/A
        connect_pin [$tap_net getName] [$buffer getName]/A
        $buffer setLocation $tap_x $tap_y
        puts [format "sram clock: %s from %s through %s at %.1f ps, target %.1f ps" $name $tap_pin $cell $arrival $target]
    }
    global_connect
    estimate_parasitics -placement
    foreach {name root} $::sram_clock_pins {
        puts [format "sram clock: %s/clk at %.1f ps, registers' mean %.1f ps" $name [clock_arrival $name/clk] \
            [register_mean_arrival]]
    }
}

proc report_sram_clock {handle} {
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $handle [format "registers: %d, late clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} continue
        set name [$inst getName]
        set arrival [clock_arrival $name/clk]
        puts $handle [format "%s/clk: late clock arrival %.1f ps, %.1f ps ahead of the mean" $name $arrival [expr {$mean - $arrival}]]
    }
}
