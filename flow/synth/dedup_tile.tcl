set top dedup_tile
set hardened_blocks {}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

# Mapped apart from the arbiter, so that probe_soon stays the last select ahead of the way macros
set mapped_apart {way_control_select}

source [file dirname [info script]]/synth.tcl
