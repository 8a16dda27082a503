# TIMING AND CELLS
proc report_placed {report_dir} {
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 > $report_dir/setup_paths.rpt
  report_checks -path_delay max -format end -group_path_count 200 > $report_dir/setup_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  report_cell_usage -verbose -file $report_dir/cell_usage.rpt
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1

  set counts [dict create SL 0 L 0 R 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    incr cells
  }
  puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
}
