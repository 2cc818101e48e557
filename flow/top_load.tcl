source [file join [file dirname [info script]] load.tcl]

# the top's stages after placement take their own settings last, over the design's
read_config $::env(STAGE_CONFIG)
set_thread_count [setting NUM_CORES]
