source [file dirname [file normalize [info script]]]/session.tcl
load_corner $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
