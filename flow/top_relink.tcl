source [file join [file dirname [info script]] top_load.tcl]

# the routed top as it is, read again with the partition's new abstract
read_layout_lefs
read_def $::env(RELINK_DEF)
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
