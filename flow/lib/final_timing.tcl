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

# PATHS BETWEEN THE TWO CLOCK TREES
# Both clock ports carry a clock of their own in each mode, and the SoC may skew them by 20 ps,
# which the SDC adds to the uncertainty between them (plan, Clocks). Their worst paths each way
# are reported on their own, since the worst paths of the whole design hide them. The tile has
# one clock port.
if {$design eq "dedup_top"} {
  set tree_clocks [expr {$mode eq "shift" ? {scan_clk scan_reg_clk} : {core_clk reg_clk}}]
  set trees [open $report_dir/cross_tree_${mode}_$corner.rpt w]
  foreach {from to} [list {*}$tree_clocks [lindex $tree_clocks 1] [lindex $tree_clocks 0]] {
    foreach side {max min} check {setup hold} {
      set paths [sta::find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        set line "$mode [string toupper $corner] $check $from to $to: no path"
      } else {
        set path [lindex $paths 0]
        set line [format "%s %s %s %s to %s: worst slack %.1f ps at %s" $mode [string toupper $corner] \
          $check $from $to [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
      }
      puts $line
      puts $trees $line
    }
  }
  close $trees
}
