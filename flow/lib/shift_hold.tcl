source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
read_db $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_checked_sdc [string map {.func.sdc .shift.sdc} $func_sdc]
check_constrained
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corner_slack

# HOLD IN SHIFT MODE
# The functional session has already repaired its own hold. Shift mode times the scan links and
# measures the ports from another reference register, so its few misses are repaired here.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_legal
report_clock_arrivals scan_clk $test_ports
report_corner_slack
finish_stage $build_dir/6_cts.odb
