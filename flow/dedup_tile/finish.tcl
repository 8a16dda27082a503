source flow/dedup_tile/setup.tcl

read_db $build_dir/7_route.odb

# FILL
# Plain fill only. Decap placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_legal
check_supply

# DATABASE
# The database and the DEF are written before any extraction, which would drop the router's
# patches.
write_def $build_dir/8_final.def
finish_stage $build_dir/8_final.odb
