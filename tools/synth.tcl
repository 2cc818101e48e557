set level [lindex $argv 0]
if {$level eq "" && [info exists env(SYNTH_LEVEL)]} {
    set level $env(SYNTH_LEVEL)
}
if {$level ni {cwd_partition cwd_top}} {
    error "level must be cwd_partition or cwd_top, not '$level'"
}
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/$level/synth"}]
file mkdir $out

set_thread_count 4

# slow corner, rvt and lvt
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin: only DFFHQNx* flops are left, which the layout flow swaps for SDFHx*
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# paths are built 5% longer than the sign-off derate, since placement and wires take about that much;
# the top's logic is spread along narrow channels and the spine, so it is built for 75% of the period
if {$level eq "cwd_top"} {
    set_layout_estimate -figures {derate 0.05 aim 0.75}
} else {
    set_layout_estimate -figures {derate 0.05}
}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

if {[info exists env(SYNTH_RTL)]} {
    set sources $env(SYNTH_RTL)
} else {
    set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
    set sources [concat $packages [lmap file [lsort [glob rtl/*.sv]] { expr {$file in $packages ? [continue] : $file} }]]
}
if {$level eq "cwd_top"} {
    read_rtl -top $level -blackbox cwd_partition {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
link_design

# an always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R} *]

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# bist paths run on the functional clock, so they are built for it as well
unset_case_analysis [get_ports tst_bist_en]

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v

# counts for the sizing table
set standard [get_cells -filter {ref_name =~ *_ASAP7_75t_*} *]
set counts [open $out/counts.txt w]
puts $counts "cells [llength $standard]"
puts $counts "registers [llength [get_cells -filter {ref_name =~ DFF*} *]]"
puts $counts "clock_gates [llength [get_cells -filter {ref_name =~ ICG*} *]]"
puts $counts "buffers [llength [get_cells -filter {is_buffer == true} *]]"
puts $counts "inverters [llength [get_cells -filter {is_inverter == true} *]]"
puts $counts "ties [llength [get_cells -filter {ref_name =~ TIE*} *]]"
foreach {flavour suffix} {rvt R lvt L slvt SL} {
    puts $counts "$flavour [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_$suffix" *]]"
}
puts $counts "macros [expr {[llength [get_cells *]] - [llength $standard]}]"
puts $counts "area [format %.1f [expr [join [lmap cell $standard { get_property $cell area }] +]]]"
close $counts
