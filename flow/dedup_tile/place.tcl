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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis on scan_en hides it and its fanout from buffer_ports and
# repair_design, so it is lifted for this step and the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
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
