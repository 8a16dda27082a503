source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build_dir/reports/route

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
file delete -force $build_dir/reports/route/congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build_dir/reports/route/congestion.rpt
estimate_parasitics -global_routing
foreach clock $clock_ports {
  report_clock_arrivals $clock $test_ports
}
report_corner_slack

# REPAIR ON ROUTED WIRES
# Repair places its buffers on straight estimates, detailed placement moves those that land on a
# macro, and the incremental router then detoured the changed nets badly (-307 ps, where a full
# route of the same placement gave -50 ps). Each repair is therefore followed by a full route,
# and a second pass repairs what the first one's route revealed. The test inputs are repaired
# with their case analysis lifted, as at the clock tree. A level can ask for fewer passes and
# for setup repair of the worst paths only (REPAIR_PASSES, REPAIR_TNS), where a full repair
# would take hours.
set passes [expr {[info exists ::env(REPAIR_PASSES)] ? $::env(REPAIR_PASSES) : 2}]
set tns_percent [expr {[info exists ::env(REPAIR_TNS)] ? $::env(REPAIR_TNS) : 100}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  unset_case_analysis [get_ports $test_ports]
  repair_design
  read_checked_sdc $func_sdc
  repair_timing -setup -repair_tns $tns_percent
  repair_timing -hold -hold_margin 6
  detailed_placement
  file delete -force $build_dir/reports/route/congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build_dir/reports/route/congestion.rpt
  estimate_parasitics -global_routing
  foreach clock $clock_ports {
    report_clock_arrivals $clock $test_ports
  }
  report_corner_slack
}
write_db $build_dir/7_1_grt.odb

# Detailed routing starts only from a global route without overflow. The router writes its
# report only where it finds congestion.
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
foreach clock $clock_ports {
  report_clock_arrivals $clock $test_ports
}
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
