set top dedup_top
set hardened_blocks {dedup_tile}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

source [file dirname [info script]]/synth.tcl
