source flow/dedup_top/setup.tcl

read_db $build_dir/7_eco.odb

# FILL
# Plain fill only, since decap placed after routing can break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_legal
check_supply

# CELLS
file mkdir $build_dir/reports/final
report_cell_usage -verbose -file $build_dir/reports/final/cell_usage.rpt

# DATABASE
write_def $build_dir/8_final.def
finish_stage $build_dir/8_final.odb
