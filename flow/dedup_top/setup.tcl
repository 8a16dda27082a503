source flow/lib/setup.tcl

set design dedup_top
# The B0 outline builds in a folder of its own, from the A0 scan netlist, with the B0 tile's
# views. A scratch copy of the build folder can be named by BUILD_DIR.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "A0"}]
set outline_dir [expr {$outline eq "B0" ? "build/b0" : "build"}]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir $outline_dir/dedup_top
}
set netlist [expr {$outline eq "B0" ? "build/dedup_top/2_scan.v" : "$build_dir/2_scan.v"}]
set func_sdc constraints/dedup_top.func.sdc

# The tile's views come from its routed database, one Liberty model for each corner. The record
# macros have a typical view only, which serves every corner with the SDC's wider derate.
set tile_views $outline_dir/dedup_tile/views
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
# The global router derates each layer's tracks a cell at a time and rounds down, so 5% on M6
# took 18% of its tracks (1,654,960 to 1,350,920) and left the band's crossing wires 3,315
# overflows after five iterations, against 911 with none held back on M4 to M7, which carry no
# cell pins, and 761 with M2 at 20% as well (R13).
set layer_adjustments {M2 0.20 M3 0.15 M4-M7 0.0}
# The clock nets are routed before the signal nets (route stage).
set clock_first 1
set clock_ports {core_clk reg_clk}
set test_ports {scan_en test_mode}

# MARGINS
# Hold is repaired to 6 ps at the top, the step from global route to extracted wires.
set hold_margin 6
# Setup and slew are repaired at global route with margins for the step to extracted wires: the
# R14 route read -110.4 ps at SS after repair on the global route and -158.4 ps extracted, and the
# global route's estimate passed all but 345 slew pins where the extracted layout failed 855, which
# the ECO stage then had to buffer and route again (R16).
set setup_margin 30
set slew_margin 20
# Repair at global route is followed by a full route, clock nets first, as in the tile: an
# incremental route of the repaired nets detoured them through the band (R13, route stage).
set repair_reroute full
