source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SETUP ON THE EXTRACTED WIRES
# The extracted wires run slower than the global route's estimate on the long nets between the
# macro channels. Threshold-voltage swaps keep every pin in place, so they repair setup without
# touching the routing. Repair swaps cells only once the global router is loaded, since its
# callback otherwise crashes the session, and the router then drops the wires of every net on a
# swapped cell. This session therefore only writes the list of swaps, and the final stage
# applies it to the routed database.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
read_routed_spef $build_dir/7_route.spef {ss ff}
report_corner_slack

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Repair estimates every net that it touches again, from the global route, and its own figure
# then hides the detours (it read -130.9 ps where the extracted wires gave -670.7 ps, run R10).
# The extracted parasitics are read back after each round, since the swaps move no pin, and the
# figure after the last round is the one that counts.
foreach round {1 2} {
  repair_timing -setup -sequence vt_swap -repair_tns 100
  read_routed_spef $build_dir/7_route.spef {ss ff}
  puts "after swap round $round, on the extracted wires:"
  report_corner_slack
}

# Repair may also size a cell up, which would overlap its neighbours, so only swaps that keep
# the width are listed.
set swaps [open $build_dir/7_route.swaps w]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$after ne $before && [$after getWidth] == [$before getWidth]} {
    puts $swaps [list [$inst getName] [$after getName]]
  } elseif {$after ne $before} {
    $inst swapMaster $before
  }
}
close $swaps
read_routed_spef $build_dir/7_route.spef {ss ff}
puts "swaps as listed, on the extracted wires:"
report_corner_slack
