source flow/dedup_tile/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
read_corner_liberty ss $macro_libs
read_corner_liberty ff $macro_libs
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/reports/route

# LAYERS
# The tile routes on M2 to M5 and leaves M6 and M7 to the top. The clock stays on M4 and M5.
# Every net between the two macro channels must detour around the middle macro pair, through
# the sixteen rows above it or the logic below it, and at the stock 25% derate the router ran
# out of room at both turns. M4 and M5 carry no cell pins, so only 5% is kept back there, and
# M3 keeps 15%. M2 holds the pin access and keeps the stock figure.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M5 0.05

# GLOBAL ROUTE
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_corner_slack

# REPAIR ON ROUTED WIRES
# Repair places its buffers on straight estimates, detailed placement moves those that land on a
# macro, and the incremental router then detoured the changed nets badly (-307 ps, where a full
# route of the same placement gave -50 ps). Each repair is therefore followed by a full route,
# and a second pass repairs what the first one's route revealed. The scan enable is repaired
# with its case analysis lifted, as at the clock tree.
foreach pass {1 2} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_checked_sdc $func_sdc
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 6
  detailed_placement
  file delete -force $build_dir/reports/route/congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build_dir/reports/route/congestion.rpt
  estimate_parasitics -global_routing
  report_clock_arrivals core_clk scan_en
  report_corner_slack
}
write_db $build_dir/7_1_grt.odb

# Detailed routing starts only from a global route without overflow.
if {[file exists $build_dir/reports/route/congestion.rpt]} {
  set handle [open $build_dir/reports/route/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$overflow > 0} {
    stage_error "global routing left $overflow congested edges, see $build_dir/reports/route/congestion.rpt"
  }
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route/drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $build_dir/reports/route/antennas.rpt

global_connect
finish_stage $build_dir/7_route.odb

# TIMING ON THE ROUTED WIRES
extract_routed $build_dir/7_route.spef {ss ff}
report_clock_arrivals core_clk scan_en
report_corner_slack
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route/electrical.rpt

set drc [open $build_dir/reports/route/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
if {$markers > 0} {
  stage_error "detailed routing left $markers violations, see $build_dir/reports/route/drc.rpt"
}
