set top dedup_top
set chain_count 8
set raw_resets {core_rst_n reg_rst_n}
set block_netlists $::env(BLOCK_NETLISTS)

# PLANNED PLACES
# Places count in tile columns from the west, with the centre of tile n at n.
# Lanes, slices and their crossbar registers stand in the band over their own
# tile. The register block, the reset synchronizers and the command synchronizer
# are at the band's west end, and the metadata ports, the record arbiter and the
# insert router at its east end, inside the outer columns. Only the register
# block and its reset synchronizer run on reg_clk, and the scan ports are on the
# west edge.
set columns 4
set planned_places [dict create \
    u_reg -0.4 u_reset -0.4 u_command -0.4 \
    u_md_ins 3.4 u_md_rec 3.4 u_record_arbiter 3.4 u_router 3.4]
for {set column 0} {$column < $columns} {incr column} {
    foreach unit {u_tile u_lane u_slice} {
        dict set planned_places $unit$column $column
    }
}
set clock_places [dict create reg_clk -0.4]
set port_place -0.5

source [file dirname [info script]]/scan.tcl
