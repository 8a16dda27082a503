source flow/dedup_tile/setup.tcl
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
set report_dir $build_dir/reports/eco
file delete -force $report_dir
file mkdir $report_dir

# PARASITICS
# Repair sizes its buffers on estimated wires, and at the platform's estimate (0.17 fF and
# 32 ohm per um) it left most of the long nets between the macro channels over the slew limit.
# The extracted straight runs of those nets come to about 0.30 fF and 45 ohm per um, so new and
# changed nets are estimated at that figure. Every other net keeps its extracted parasitics.
set_wire_rc -signal -resistance 0.045 -capacitance 0.30
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_corner_slack

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# REPAIR
# Hold is repaired first, on the extracted parasitics alone. Once repair has touched a net, the
# net is estimated again at the long-net figure above, and that hid a 4 ps miss on a scan link
# when hold came last. It is repaired once more for what setup repair takes away. Hold repair
# leaves the estimator on global routes, which the stored guides do not fully cover (RSZ-0074
# in repair_design), so it is set back to placement.
repair_timing -hold -hold_margin 6
est::set_parasitics_src placement

# The test inputs are repaired with their case analysis lifted, as in the route stage, and then
# held at their functional value again.
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $masters]}]"

# GLOBAL ROUTE
# The routed wires fill the macro channels. An incremental route of only the changed nets sent
# them round the die edge at three times their length (setup -223 ps after extraction), so
# every signal net is routed again from a global route of the whole tile. The clock nets keep
# their wires, and with them the tree's arrivals.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt
if {[file exists $report_dir/congestion.rpt]} {
  set handle [open $report_dir/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$overflow > 0} {
    stage_error "global routing left $overflow congested edges, see $report_dir/congestion.rpt"
  }
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.rpt
global_connect
finish_stage $build_dir/7_eco.odb

# TIMING ON THE EXTRACTED WIRES
extract_routed $build_dir/7_eco.spef {ss ff}
tee -file $report_dir/slack.rpt report_corner_slack
foreach clock $clock_ports {
  tee -file $report_dir/clock_arrivals.rpt -append [list report_clock_arrivals $clock $test_ports]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {fanout cap slew} -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set drc [open $report_dir/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
if {$markers > 0} {
  stage_error "detailed routing left $markers violations, see $report_dir/drc.rpt"
}
