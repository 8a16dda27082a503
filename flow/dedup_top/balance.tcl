source flow/dedup_top/clock_chains.tcl

# The delay chains of the clock tree are set again on the global route's wires, and only the
# nets that change are routed again, so that the clock keeps the routes it was balanced on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer BUFx4_ASAP7_75t_L
set tree_held 1

# After buffers made through the database, the estimator must start again from placement before
# it takes the global routes, or repair stops on an inconsistent state (EST-0104).
proc reroute_chains {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
balance_gates {global_route -start_incremental} reroute_chains
balance_clock_chains {global_route -start_incremental} reroute_chains 0
tune_tile_arms {global_route -start_incremental} reroute_chains
buffer_macro_clocks {global_route -start_incremental} reroute_chains
foreach clock $clock_ports {
  report_clock_arrivals $clock $test_ports
}
puts "tile pins at SS: [join [lmap inst [get_cells -filter ref_name==dedup_tile *] {
  format %.1f [expr {[dict get [pins_mean [list [get_full_name $inst]/core_clk] core_clk] ss] * 1e12}]}] { }] ps"
report_corner_slack
