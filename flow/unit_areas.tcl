source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] top_units.tcl]

read_layout_lefs
read_db $::env(UNIT_DB)
set block [ord::get_db_block]

# each back-end unit's registers and the gates that feed only them, as the regions stage finds them
set units [concat [setting MIXER_UNIT] [setting STRIP_UNITS] [list output [setting OUTPUT_UNIT]]]
foreach {name pattern} $units {
    set cells [unit_cells $block $pattern]
    set area 0.0
    set registers 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isSequential]} {
            incr registers
        }
    }
    puts [format "unit %-8s %6d cells %5d registers %8.1f um2" $name [llength $cells] $registers $area]
}
