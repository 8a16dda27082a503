source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
# A detailed route that stopped (a session ends, or the router is stopped) can start again from
# the global route that its own run wrote (ROUTE_FROM_GLOBAL=1): global routing and repair are
# then skipped and 7_1_grt.odb, routing guides included, is routed in detail. The checkpoint must
# come from the same inputs; a changed input needs the whole stage again.
set from_global [expr {[info exists ::env(ROUTE_FROM_GLOBAL)] && $::env(ROUTE_FROM_GLOBAL)}]
read_db [expr {$from_global ? "$build_dir/7_1_grt.odb" : "$build_dir/6_cts.odb"}]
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

if {!$from_global} {
  # GLOBAL ROUTE
  # A level that asks for it (clock_first) routes its clock nets before any signal net: the signal
  # nets are taken off their pins, the clock nets are routed alone, and the signal nets are then
  # routed incrementally round them. Routed together, the congestion iterations at the top detoured
  # the clock nets through the band (R12: mean arrival 1,201.8 ps against 760.2 ps at the clock
  # stage, spread 445 ps); routed first they kept the tree's figures (R13: 787.4 ps, spread 77 ps).
  proc route_globally {} {
    global build_dir clock_first
    file delete -force $build_dir/reports/route/congestion.rpt
    if {[info exists clock_first] && $clock_first} {
      set block [ord::get_db_block]
      set taken {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
          continue
        }
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $iterms] + [llength $bterms] < 2} {
          continue
        }
        lappend taken [list $net $iterms $bterms]
        foreach term [concat $iterms $bterms] {
          $term disconnect
        }
      }
      global_route -congestion_iterations 50 -allow_congestion
      global_route -start_incremental
      foreach entry $taken {
        lassign $entry net iterms bterms
        foreach term [concat $iterms $bterms] {
          $term connect $net
        }
      }
      global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/reports/route/congestion.rpt
      puts "clock nets routed first, [llength $taken] signal nets round them"
      estimate_parasitics -placement
    } else {
      global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $build_dir/reports/route/congestion.rpt
    }
  }
  route_globally
  estimate_parasitics -global_routing
  foreach clock $clock_ports {
    report_clock_arrivals $clock $test_ports
  }
  report_corner_slack

  # CLOCK BALANCE ON ROUTED WIRES
  # A level whose tree is balanced by delay chains sets them again on the global route's wires.
  if {[file exists flow/$::env(DESIGN)/balance.tcl]} {
    source flow/$::env(DESIGN)/balance.tcl
  }

  # REPAIR ON ROUTED WIRES
  # The test inputs are repaired with their case analysis lifted, as at the clock tree. A level can
  # ask for fewer passes and for setup repair of the worst paths only (REPAIR_PASSES, REPAIR_TNS).
  # After each pass the tile routes again in full: repair places its buffers on straight
  # estimates, detailed placement moves those that land on a macro, and the incremental router
  # then detoured the changed nets badly there (-307 ps, where a full route of the same placement
  # gave -50 ps). The top did the same in its crowded band (R13: -319.5 ps after an incremental
  # route of a repair that read -91.3 ps on placement estimates), so it routes in full too, clock
  # nets first, which keeps its balanced clock routes (REPAIR_REROUTE=full on the top's route
  # stage). A level can still ask for an incremental route (repair_reroute incremental).
  #
  # Repair buffers a net along its global route. Where that route crosses a tile, the top's
  # buffers land on the tile and detailed placement put them into the nearest channel, so the full
  # route that followed ran the net down one channel and up another (R13: 380 ps in one 25 fF net).
  # The top therefore lifts them into its band and keeps new cells out of its channels
  # (flow/dedup_top/keepout.tcl, flow/lib/keepout.tcl).
  source flow/lib/keepout.tcl
  keepout_load
  if {[info exists relocate_detours] && $relocate_detours} {
    source flow/$::env(DESIGN)/detours.tcl
  }
  proc reroute_after_repair {} {
    global build_dir repair_reroute relocate_detours
    file delete -force $build_dir/reports/route/congestion.rpt
    # A level that moves its detoured buffers at placement (relocate_detours) moves those of each
    # repair pass too, before they are legalized: repair buffers a net along its global route and
    # by length, and in B0 the pass left chains that ran up one channel and back (R23: the output
    # res_pba[25] went from the logic below the macros to y = 92 um in the west channel, back to
    # y = 61 um and up to the north pin, -82.5 ps at sign-off).
    if {[info exists relocate_detours] && $relocate_detours} {
      relocate_detoured_buffers [ord::get_db_block]
    }
    if {$repair_reroute eq "incremental"} {
      global_route -start_incremental
      keepout_place
      global_route -end_incremental -congestion_report_file $build_dir/reports/route/congestion.rpt
    } else {
      keepout_place
      route_globally
    }
    estimate_parasitics -global_routing
  }

  set passes [expr {[info exists ::env(REPAIR_PASSES)] ? $::env(REPAIR_PASSES) : 2}]
  if {[info exists ::env(REPAIR_REROUTE)]} {
    set repair_reroute $::env(REPAIR_REROUTE)
  }
  set tns_percent [expr {[info exists ::env(REPAIR_TNS)] ? $::env(REPAIR_TNS) : 100}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    unset_case_analysis [get_ports $test_ports]
    repair_design -slew_margin $slew_margin
    read_checked_sdc $func_sdc
    repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_percent
    repair_timing -hold -hold_margin $hold_margin
    reroute_after_repair
    foreach clock $clock_ports {
      report_clock_arrivals $clock $test_ports
    }
    report_corner_slack
  }

  # USEFUL SKEW
  # A level can clock some registers later where the paths that they launch leave room, judged on
  # the repaired global route (flow/DESIGN/skew.tcl). Such a step repairs hold in every mode and
  # routes again in full before the checkpoint is written.
  if {[file exists flow/$::env(DESIGN)/skew.tcl]} {
    source flow/$::env(DESIGN)/skew.tcl
  }
  write_db $build_dir/7_1_grt.odb
}

# An experiment can stop here and be judged at global route (GLOBAL_ONLY=1).
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/global_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/global_hold_paths.rpt
  exit
}

# Detailed routing starts only from a global route whose overflow the router can absorb.
source flow/lib/overflow.tcl
check_global_overflow $build_dir/reports/route/congestion.rpt

# DETAILED ROUTE
# A level can bound the router's iterations (DROUTE_END_ITER): the top's route went from 29,651
# violations to 952 in its first seven iterations (80 minutes at four threads) and then took 14
# more to reach 63 (R13); what the router leaves goes to the ECO stage's route passes.
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $build_dir/reports/route/drc.rpt -verbose 1 {*}$end_iteration

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $build_dir/reports/route/antennas.rpt

global_connect
finish_stage $build_dir/7_route.odb

# TIMING ON THE ROUTED WIRES
extract_routed $build_dir/7_route.spef {ss ff} $func_sdc
foreach clock $clock_ports {
  report_clock_arrivals $clock $test_ports
}
report_corner_slack
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/route/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route/electrical.rpt

# Violations that detailed routing leaves go on to the ECO stage, whose route passes reroute the
# nets round them (R13: one M2 spacing between a clock net and a way macro's edge in the tile);
# what its last pass leaves stays in the layout as a miss.
set drc [open $build_dir/reports/route/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "detailed routing left $markers violations for the ECO stage, see $build_dir/reports/route/drc.rpt"
