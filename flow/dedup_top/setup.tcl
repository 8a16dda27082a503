source flow/lib/setup.tcl

set design dedup_top
set build_dir build/dedup_top
set netlist $build_dir/2_scan.v
set func_sdc constraints/dedup_top.func.sdc

set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef build/dedup_tile/views/dedup_tile.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib build/dedup_tile/views/dedup_tile_ss.lib]
