source flow/dedup_tile/setup.tcl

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

# CHANNEL FENCES
# The way compare of each channel is held beside its macros' read data pins, which lie in the
# bottom 36.6 um of the macro edge, so that no read data net crosses the middle macro pair
# (run R07).
source flow/dedup_tile/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [$inst getName] [[$inst getBBox] xMin]]
  }
}
set ways [lmap entry [lsort -integer -index 1 $ways] {lindex $entry 0}]
fence_channels $ways 2.16 40.0

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62
remove_channel_fences
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis on scan_en hides it and its fanout from buffer_ports and
# repair_design, so it is lifted for this step and the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
read_checked_sdc $func_sdc
if {$relocate_detours} {
  source flow/dedup_tile/detours.tcl
  relocate_detoured_buffers $block
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100
if {$relocate_detours} {
  relocate_detoured_buffers $block
}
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
