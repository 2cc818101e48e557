# the clock-tree stage calls this before clock_tree_synthesis, so that the SRAMs get no macro tree of their own,
# and sram_clock_attach after it
proc sram_clock_detach {} {
    set ::sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [setting MACRO_MASTER]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/clk is on no net"
        }
        lappend ::sram_clock_pins [$inst getName] [$net getName]
        $iterm disconnect
    }
    puts "sram clock: [expr {[llength $::sram_clock_pins] / 2}] pins taken off the clock net"
}

proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# each SRAM clock pin goes on the tree buffer nearest to SRAM_CLOCK_ADVANCE ahead of the registers' mean
# arrival, because the SRAM needs 50 ps of hold on every input
proc sram_clock_attach {} {
    set block [ord::get_db_block]
    set registers [all_registers -edge_triggered -clock_pins]
    set sum 0.0
    set count 0
    foreach pin $registers {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [clock_arrival [get_full_name $pin]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    set target [expr {$sum / $count - [setting SRAM_CLOCK_ADVANCE]}]

    # taps: outputs of the tree's own buffers below each SRAM's former net, never behind a clock gate
    set taps {}
    foreach {name root} $::sram_clock_pins {
        if {[dict exists $taps $root]} continue
        set found {}
        set nets [list [$block findNet $root]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    lassign [$inst getLocation] x y
                    set pin [$inst getName]/[[$output getMTerm] getName]
                    lappend found [list [$output getNet] [clock_arrival $pin] $x $y]
                    lappend nets [$output getNet]
                }
            }
        }
        if {![llength $found]} {
            error "no clock tree buffers below $root to hang the SRAM clock pins on"
        }
        dict set taps $root $found
    }

    foreach {name net} $::sram_clock_pins {
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] ok x y
        # 1 ps of arrival weighs as much as 2 um of clock wire
        set best ""
        foreach tap [dict get $taps $net] {
            lassign $tap tap_net arrival tap_x tap_y
            set cost [expr {abs($arrival - $target) + ([microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]) / 2.0}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $tap_net $arrival]
            }
        }
        lassign $best cost tap_net arrival
        $iterm connect $tap_net
        puts [format "sram clock: %s on %s, tap at %.1f ps for a target of %.1f ps" $name [$tap_net getName] $arrival $target]
    }
    estimate_parasitics -placement
    foreach {name net} $::sram_clock_pins {
        puts [format "sram clock: %s/clk at %.1f ps" $name [clock_arrival $name/clk]]
    }
}
