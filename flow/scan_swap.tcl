source [file join [file dirname [info script]] load.tcl]
load_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm [setting SCAN_ENABLE_PORT]] getNet]

# each DFFHQNxN becomes SDFHxN; SI takes the flop's own QN until the chains are stitched after placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
        if {[[$inst getMaster] isSequential]} {
            lappend kept $name
        }
        continue
    }
    set scan [$db findMaster SDFHx$drive$suffix]
    if {$scan eq "NULL"} {
        error "no SDFHx$drive$suffix for [$inst getName]"
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        error "[$inst getName] drives nothing from QN"
    }

    # the masters differ in pin count, so the flop is rebuilt under its own name
    set flop [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $flop]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $output
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] other sequential cells kept"
foreach name [lsort -unique $kept] {
    puts "  kept [llength [lsearch -all -exact $kept $name]] $name"
}

save_stage 4_scan
write_verilog $::env(LAYOUT_DIR)/4_scan.v
