source flow/dedup_top/setup.tcl

read_db $build_dir/4_pdn.odb
read_corner_libs SS $macro_libs
read_checked_sdc $func_sdc
check_constrained
source $platform_dir/setRC.tcl

# SLVT is held back until timing repair, which may use it on critical paths only.
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

# TIE CELLS
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2.0 */$tie
}

# EAST END
# The metadata port, the record arbiter and the insert router belong at the band's east end,
# because that port leaves only 350 ps inside the block. Their registers are held there on a
# grid through global placement, so that the logic between them and the pins follows, and are
# released before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left 0
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set left [expr {max($left, [[[sta::sta_to_db_inst $cell] getBBox] xMax] + 1.08 * $dbu)}]
}
set columns [expr {int(([$core xMax] - $left) / (1.08 * $dbu)) - 1}]
set anchors {}
foreach cell [get_cells {u_md_ins.* u_md_rec.* u_record_arbiter.* u_router.*}] {
  lappend anchors [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
}
set index 0
foreach anchor [lsort -dictionary -index 0 $anchors] {
  set x [expr {$left + round(1.08 * $dbu) * ($index % $columns)}]
  set y [expr {[$core yMax] - round((1.89 + 1.35 * ($index / $columns)) * $dbu)}]
  set inst [lindex $anchor 1]
  $inst setLocation [expr {round($x)}] $y
  $inst setPlacementStatus FIRM
  incr index
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement
foreach anchor $anchors {
  [lindex $anchor 1] setPlacementStatus PLACED
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis on the test inputs hides them and their fanout from buffer_ports and
# repair_design, so it is lifted for this step and the SDC is read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
read_checked_sdc $func_sdc
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
global_connect
check_legal
check_macros
check_supply
check_constrained

report_placed $build_dir/reports/place
finish_stage $build_dir/5_place.odb
