source flow/lib/setup.tcl

set design dedup_top
# A scratch copy of the build folder can be named by BUILD_DIR.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/dedup_top
}
set netlist $build_dir/2_scan.v
set func_sdc constraints/dedup_top.func.sdc

# The tile's views come from its routed database, one Liberty model for each corner. The record
# macros have a typical view only, which serves every corner with the SDC's wider derate.
set tile_views build/dedup_tile/views
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $tile_views/dedup_tile.lef]
proc corner_macro_libs {corner} {
  global platform_dir tile_views
  return [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $tile_views/dedup_tile_$corner.lib]
}
set macro_libs [corner_macro_libs ss]

# ROUTING
# The top routes over the tiles on M6 and M7, and the tiles' abstracts block M1 to M5.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.25 M3 0.15 M4-M7 0.05}
set clock_ports {core_clk reg_clk}
set test_ports {scan_en test_mode}
