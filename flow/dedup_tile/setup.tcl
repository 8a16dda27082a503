source flow/lib/setup.tcl

set design dedup_tile
# The B0 outline builds in a folder of its own from the A0 scan netlist, which B0 keeps. A
# scratch copy of the build folder can be named by BUILD_DIR.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "A0"}]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} elseif {$outline eq "B0"} {
  set build_dir build/b0/dedup_tile
} else {
  set build_dir build/dedup_tile
}
set netlist [expr {$outline eq "B0" ? "build/dedup_tile/2_scan.v" : "$build_dir/2_scan.v"}]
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

# MARGINS
# Hold is repaired to 10 ps inside the tile: flat timing over both levels reads hold inside a
# tile 4 to 6 ps worse than the tile alone, and the rest covers the step from global route to
# extracted wires.
set hold_margin 10
# Setup and slew are repaired at global route with margins for the step to extracted wires, which
# took 29 ps of setup (-16.1 to -45.1 ps at SS) and put a scan-enable net of B0 at 395.6 ps of
# slew against 320 ps, where the global route read it as passing (R13).
# B0 took neither margin while a north row one track short stopped its route (R15); the route
# stage now admits that, and B0 lost 58 ps from global route to extracted wires without them
# (-42.1 to -100.3 ps, R21).
set setup_margin 30
set slew_margin 20
# Each repair at global route is followed by a full route (see the route stage).
set repair_reroute full

# DETOURED BUFFERS
# In B0 the rows above the macro row are 16.4 um fewer, and the nets between the channels that
# A0 takes over the macros go below them. The placement stage of B0 therefore moves each buffer
# that legalization put in the wrong channel (flow/dedup_tile/detours.tcl): on R21's placement,
# 85 cells whose wires ran 16 mm round the macros in all. The route stage does the same after
# each repair pass (flow/lib/route.tcl). A0 is left as released; the same measure finds 120 such
# cells in its placement, which meets timing without the move.
set relocate_detours [expr {$outline eq "B0"}]
