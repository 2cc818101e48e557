source [file join [file dirname [info script]] .. flow top_load.tcl]
source [file join [file dirname [info script]] .. flow top_corners.tcl]
set ::clock_tree_built 1

read_corner_libraries
read_db $::env(ECO_START)
read_corner_constraints
set_dont_use [setting DONT_USE_CELLS]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set prefix $::env(LAYOUT_DIR)/eco

# the router keeps release 1.0's wires and takes up only the nets that the change touches
global_route -start_incremental -allow_congestion

# every cell of release 1.0 stays where it is; only the new cells are legalized
set released {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        lappend released [$inst getName]
    }
}
puts "eco: [llength $released] cells and [expr {[llength [$block getInsts]] - [llength $released]}] fillers in release 1.0"

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: release 1.0 has no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nets of the patch: new ones by name, and the outputs of release 1.0's registers, gates and ports
set new_nets [dict create]
proc patch_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        pin {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
            return $net
        }
        port {
            return [[$::block findBTerm $name] getNet]
        }
        default {
            error "eco: cannot connect '$reference'"
        }
    }
}

# scan twins of the synthesized flops, as the layout flow swaps them
proc scan_master {name} {
    regsub {^DFFHQN(x[0-9])_ASAP7_75t_([RLS]+)$} $name {SDFH\1_ASAP7_75t_\2} scan
    if {$scan eq $name} {
        error "eco: no scan twin for $name"
    }
    return $scan
}

# new registers and gates
set added {}
foreach register $eco_registers {
    lassign $register synthesized name master next output
    set inst [odb::dbInst_create $block [find_master [scan_master $master]] $synthesized]
    [$inst findITerm D] connect [patch_net $next]
    [$inst findITerm QN] connect [patch_net $output]
    dict set eco_register_names $synthesized $name
    lappend added $inst
}
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [patch_net [lindex $pin 1]]
    }
    lappend added $inst
}
puts "eco: [llength $eco_registers] registers and [llength $eco_gates] gates added"

# the released registers' new next state; the gates that fed the old one and feed nothing else go
set removed {}
set removed_inputs {}
foreach rewire $eco_rewired {
    lassign $rewire name next
    set pin [[find_inst $name] findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [patch_net $next]
    set nets [list [$old getName]]
    while {[llength $nets]} {
        set net [$block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
                lappend removed_inputs [[$iterm getNet] getName]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName] [center $inst]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] gates of the replaced read path removed"

# each new cell goes to the mean of the pins that it connects, found again as its neighbours move
proc pin_point {iterm} {
    center [$iterm getInst]
}

set place [dict create]
foreach inst $added {
    dict set place [$inst getName] {}
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place [$neighbour getName]]} {
                    set point [dict get $place [$neighbour getName]]
                    if {$point ne {}} {
                        lappend points $point
                    }
                } else {
                    lappend points [pin_point $other]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set place [$inst getName] [list $x $y]
        }
    }
}
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# clock: the nearest leaf net that reaches clk through buffers alone, so that no clock gate can hold a new register
set clock_net [[$block findBTerm clk] getNet]
set ungated [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
    set net [lindex $ungated $index]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend ungated [$output getNet]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            if {[lsearch -exact $leaves $net] < 0} {
                lappend leaves $net
            }
        }
    }
}
puts "eco: [llength $leaves] clock leaf nets reach clk through buffers alone"

foreach register $eco_registers {
    set inst [find_inst [lindex $register 0]]
    set best {}
    foreach net $leaves {
        set cost [distance [center [[$net getFirstOutput] getInst]] [center $inst]]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    [$inst findITerm CLK] connect [lindex $best 1]
    lappend clock_sinks "[$inst getName] [[lindex $best 1] getName] [format %.1f [microns [lindex $best 0]]]"
}

# scan: the top's own chains, traced from their inputs; both new registers join the chain that lies nearest them,
# each ahead of the flop whose link is nearest, and take that flop's scan enable
proc scan_next {net {through {BUF*}}} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[llength [lmap pattern $through { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return {}
}

set chains [dict create]
foreach bit [setting SCAN_OWN_BITS] {
    set flops {}
    # the port passes a buffer and the test-mode gate
    set si [scan_next [[$block findBTerm "[setting SCAN_IN_PORT]\[$bit\]"] getNet] [list BUF* [regsub {x[0-9]+_ASAP7.*} [setting SCAN_GATE_CELL] *]]]
    while {$si ne {}} {
        set flop [$si getInst]
        lappend flops $flop
        set si [scan_next [[$flop findITerm QN] getNet]]
    }
    dict set chains $bit $flops
    puts "eco: chain $bit holds [llength $flops] flops"
}

# a synchronizer's stages stay together, so no new register goes ahead of one
proc link_cost {inst flops} {
    set best {}
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[string match [setting SCAN_SYNC_PATTERN] [[lindex $flops $index] getName]]} continue
        set cost [expr {[distance [center [lindex $flops $index-1]] [center $inst]]
                        + [distance [center [lindex $flops $index]] [center $inst]]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $flops $index]]
        }
    }
    return $best
}

set chosen {}
dict for {bit flops} $chains {
    set cost 0
    foreach register $eco_registers {
        incr cost [lindex [link_cost [find_inst [lindex $register 0]] $flops] 0]
    }
    if {$chosen eq {} || $cost < [lindex $chosen 0]} {
        set chosen [list $cost $bit]
    }
}
set scan_bit [lindex $chosen 1]
foreach register $eco_registers {
    set inst [find_inst [lindex $register 0]]
    set next [lindex [link_cost $inst [dict get $chains $scan_bit]] 1]
    set next_si [$next findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $link
    $next_si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    dict set chains $scan_bit [linsert [dict get $chains $scan_bit] [lsearch -exact [dict get $chains $scan_bit] $next] $inst]
    lappend scan_links "[$inst getName] ahead of [$next getName] in chain $scan_bit"
}
puts "eco: chain $scan_bit now holds [llength [dict get $chains $scan_bit]] flops"

# repair of the new cells and of the nets that they load, from their places before legalizing: every other cell
# and net of release 1.0 is held, so that only the change's neighbourhood gets buffers or new sizes
set patch_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach name $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design_nets
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
foreach name $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# the cells that repair added are new as well, and a buffer that it took out is gone
set known [dict create]
foreach name $released {
    dict set known $name 1
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend added $inst
        dict set place [$inst getName] [center $inst]
    }
}
puts "eco: [llength $added] new cells after repair"

# fillers by row, in order, and the fenced regions, which take no new cell
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set fillers [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y list} $fillers {
    dict set fillers $y [lsort -integer -index 0 $list]
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc fenced {x0 y0 x1 y1} {
    foreach fence $::fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
            return 1
        }
    }
    return 0
}

# the run of fillers nearest the target that is wide enough; its fillers go and the cell takes their place
proc filler_site {width target height} {
    lassign $target x y
    set best {}
    set order [lsort -integer -index 1 [lmap row [dict keys $::fillers] { list $row [expr {abs($row + $height / 2 - $y)}] }]]
    foreach entry $order {
        lassign $entry row dy
        if {$best ne {} && $dy >= [lindex $best 0]} break
        set list [dict get $::fillers $row]
        set start {}
        set run {}
        foreach filler $list {
            lassign $filler x0 x1 inst
            if {$start eq {} || $x0 != $last} {
                set start $x0
                set run {}
            }
            lappend run $filler
            set last $x1
            if {$x1 - $start >= $width} {
                while {[llength $run] > 1 && $x1 - [lindex $run 1 0] >= $width} {
                    set run [lrange $run 1 end]
                    set start [lindex $run 0 0]
                }
                set cost [expr {$dy + abs($start + $width / 2 - $x)}]
                if {($best eq {} || $cost < [lindex $best 0]) && ![fenced $start $row $x1 [expr {$row + $height}]]} {
                    set best [list $cost $row $start $run]
                }
            }
        }
    }
    return $best
}

set placed_cells {}
set fillers_removed 0
foreach inst $added {
    set master [$inst getMaster]
    set site [filler_site [$master getWidth] [dict get $place [$inst getName]] [$master getHeight]]
    if {$site eq {}} {
        error "eco: no free run of fillers for [$inst getName]"
    }
    lassign $site cost row start run
    set remaining {}
    foreach filler [dict get $fillers $row] {
        if {[lsearch -exact $run $filler] < 0} {
            lappend remaining $filler
        } else {
            odb::dbInst_destroy [lindex $filler 2]
            incr fillers_removed
        }
    }
    dict set fillers $row $remaining
    set orient [[dict get $rows $row] getOrient]
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    lappend placed_cells "[$inst getName] [microns $start] [microns $row] [format %.1f [microns $cost]]"
}
puts "eco: [llength $placed_cells] cells placed on fillers"

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name $removed_inputs {
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route"

global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
puts "eco route: [detailed_route_num_drvs] violations left"

# the fillers' gaps filled again
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose
save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# release 1.0's stitch report with the new registers counted in their chain, for the scan runs
set source [open $::env(ECO_CHAINS_START)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set chains_report [open ${prefix}_chains.rpt w]
set lengths {}
foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $scan_bit} {
        set count [llength $eco_registers]
        set line [format "%-6s %6s %6s %6d %6d %10s  %s" $scan_bit [lindex $fields 1] [lindex $fields 2] \
            [expr {[lindex $fields 3] + $count}] [expr {[lindex $fields 4] + $count}] [lindex $fields 5] \
            [join [lrange $fields 6 end] " "]]
        set fields [regexp -all -inline {\S+} $line]
    }
    if {[string is integer -strict [lindex $fields 0]] && [lindex $fields 1] ne "chains"} {
        lappend lengths [lindex $fields 4]
        puts $chains_report $line
    } elseif {[lindex $fields 1] eq "chains"} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        puts $chains_report [format "%d chains of %d to %d flops, %.1f%% apart" [llength $lengths] $shortest $longest \
            [expr {100.0 * ($longest - $shortest) / $shortest}]]
    } else {
        puts $chains_report $line
    }
}
close $chains_report

# what changed, for the run record and the frozen table
set record [open ${prefix}_changes.txt w]
foreach line $placed_cells { puts $record "added $line" }
foreach line $removed { puts $record "removed $line" }
foreach line $clock_sinks { puts $record "clock $line" }
foreach line $scan_links { puts $record "scan $line" }
puts $record "fillers removed $fillers_removed"
close $record

# timing on extracted wires, with release 1.0's figures in its own final report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/final.spef
foreach corner [setting TIMING_CORNERS] {
    read_spef -corner [string tolower $corner] $::env(LAYOUT_DIR)/final.spef
}
report_corners ${prefix}_timing.rpt

# the worst paths into and out of each new register
foreach register $eco_registers {
    set name [lindex $register 0]
    foreach {check corner} {max ss min ff} {
        report_checks -path_delay $check -corner $corner -to [get_pins $name/D] -format end >> ${prefix}_timing.rpt
        report_checks -path_delay $check -corner $corner -through [get_pins $name/QN] -format end >> ${prefix}_timing.rpt
    }
}
foreach rewire $eco_rewired {
    report_checks -path_delay max -corner ss -to [get_pins [lindex $rewire 0]/D] -format end >> ${prefix}_timing.rpt
}
