source flow/lib/setup.tcl

set design dedup_tile
set build_dir build/dedup_tile
set netlist $build_dir/2_scan.v
set func_sdc constraints/dedup_tile.func.sdc

set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
