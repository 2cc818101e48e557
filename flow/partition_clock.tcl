set corner $::env(CLOCK_TABLE_CORNER)
set source $::env(CLOCK_TABLE_SOURCE)
set report_path $::env(CLOCK_TABLE_REPORT)
set slews {0 10 20 30 40 50 60 80}

# the partition's sign-off netlist and parasitics of one corner, since a second corner in the same session would
# time the fast corner with slow delays
set netlist $source/layout/final.v
set parasitics $source/parasitics/$corner.spef
set constraints constraints/cwd_partition_func.sdc
foreach path [list $netlist $parasitics $constraints] {
    if {![file readable $path]} {
        error "partition clock: missing $path"
    }
}

source [file join [file dirname [info script]] timing_session.tcl]
read_timing_libraries $corner [file dirname $report_path]/liberty_$corner
read_verilog $netlist
link_design cwd_partition
read_spef $parasitics

# the clock port takes the table's slews, which a driving cell would hide, so the constraints' driving cell is
# kept off clk while they are read
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] { expr {[get_full_name $port] eq "clk" ? [continue] : $port} }]
    set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $constraints
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell
set_propagated_clock [all_clocks]

# port registers: flip-flops on paths from the budgeted inputs or to the budgeted outputs
set inputs [get_ports {rst_n lane_data[*] lane_valid lane_cfg seq_frame seq_beam[*] seq_start tst_bist_start}]
set outputs [get_ports {psum_data[*] psum_valid psum_reply}]
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ne "fakeram_256x128"} {
        dict set flops [get_full_name $cell] $cell
    }
}
set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $flops $name]} {
        dict set registers $name [get_pins $name/CLK]
    }
}
if {![dict size $registers]} {
    error "partition clock: no port register found"
}

# the root buffer is the one cell on the clock port's net. The top's timing shows the slew at its input on the
# partition's clk pin, since the partition's view folds the wire from the port into the pin, so each row also
# gives that slew.
set clock_port [get_ports clk]
set loads [get_pins -of_objects [get_nets -of_objects $clock_port] -filter "direction == input"]
if {[llength $loads] != 1} {
    error "partition clock: the clock port's net has [llength $loads] loads, not one root buffer"
}
set root_pin [lindex $loads 0]
puts "partition clock $corner: root buffer input [get_full_name $root_pin] of [get_property [$root_pin instance] ref_name]"

proc arrival {clock_pin} {
    lassign [clock_arrival_edges $clock_pin] early late
    expr {($early + $late) / 2}
}

# mean midpoint arrival of the port registers, and the root buffer's input slew, at each slew on the clock port
set handle [open $report_path w]
puts $handle "partition clock table, corner $corner"
puts $handle "netlist $netlist"
puts $handle "parasitics $parasitics"
puts $handle "port registers [dict size $registers]"
puts $handle "root buffer input [get_full_name $root_pin]"
foreach slew $slews {
    set_input_transition $slew $clock_port
    if {abs([get_property $clock_port slew_max_rise] - $slew) > 0.01} {
        error "partition clock: clk has a slew of [get_property $clock_port slew_max_rise] ps, not $slew ps"
    }
    set port_arrival [arrival $clock_port]
    set times [lmap pin [dict values $registers] { expr {[arrival $pin] - $port_arrival} }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "slew %d root %.2f count %d mean %.2f min %.2f max %.2f" $slew \
        [get_property $root_pin slew_max_rise] [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $handle $line
    puts "partition clock $corner: $line"
}
close $handle
