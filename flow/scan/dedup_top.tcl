set top dedup_top
set chain_count 8
set raw_resets {core_rst_n reg_rst_n}
set block_netlists $::env(BLOCK_NETLISTS)

source [file dirname [info script]]/scan.tcl
