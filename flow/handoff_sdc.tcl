source [file join [file dirname [info script]] handoff_load.tcl]

write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
