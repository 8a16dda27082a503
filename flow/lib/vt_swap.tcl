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
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -allow_congestion
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_corner_slack

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -repair_tns 100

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
report_corner_slack
