source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

# One corner and one mode a session, as sign-off times them: with several corners loaded, the
# port budgets and the fast corner's hold read several ps apart from sign-off's (run R10).
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [string map [list .func.sdc .$mode.sdc] $func_sdc]
define_corners $corner
read_corner_liberty $corner [corner_macro_libs $corner]
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_routed_spef $build_dir/8_final.spef $corner $sdc

# SLACK
set scene [sta::find_scene $corner]
set report_dir $build_dir/reports/final
file mkdir $report_dir
set summary [open $report_dir/timing_${mode}_$corner.rpt w]
foreach side {max min} check {setup hold} {
  set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  set failing 0
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  set line [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps, %d endpoints below zero" \
    $mode [string toupper $corner] $check $worst $total $failing]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/hold_paths_${mode}_$corner.rpt
