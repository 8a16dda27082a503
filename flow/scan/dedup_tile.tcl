set top dedup_tile
set chain_count 8
set raw_resets {}
set block_netlists {}

source [file dirname [info script]]/scan.tcl
