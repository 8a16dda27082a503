source flow/lib/setup.tcl

set design dedup_tile
# A scratch copy of the build folder can be named by BUILD_DIR.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/dedup_tile
}
set netlist $build_dir/2_scan.v
set func_sdc constraints/dedup_tile.func.sdc

set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib]
proc corner_macro_libs {corner} {
  global macro_libs
  return $macro_libs
}

# ROUTING
# The tile routes on M2 to M5 and leaves M6 and M7 to the top. The clock stays on M4 and M5.
# Nets between the two macro channels detour around the middle macro pair, through the rows
# above it or the logic below it, and at the stock 25% derate the router ran out of room at
# both turns. M4 and M5 carry no cell pins, so only 5% is kept back there, and M3 keeps 15%.
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustments {M2 0.25 M3 0.15 M4-M5 0.05}
set clock_ports {core_clk}
set test_ports {scan_en}
