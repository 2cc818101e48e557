source [file join [file dirname [info script]] top_load.tcl]

# the routed top as it is, read again with the partition's new abstract
read_layout_lefs
read_def $::env(RELINK_DEF)
write_db $::env(LAYOUT_DIR)/relink.odb
write_def $::env(LAYOUT_DIR)/relink.def
