set top dedup_tile
set hardened_blocks {}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

source [file dirname [info script]]/synth.tcl
