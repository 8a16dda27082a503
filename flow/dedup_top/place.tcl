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

# LAUNCH REGISTERS
# The first register of every descriptor and result hop belongs in the band right above the tile
# that sends, so that the long wire of the hop runs between two band registers. The placer would
# pull it toward the four receivers in the middle of the die. The sending tile is read from the
# register's name (plan, Crossbar hop), and the registers are held on a grid over the tile's
# crossbar pins through global placement. The word registers of the counter read are held the
# same way above their own column, so that only a wire between two registers crosses the band.
proc launch_tile {name} {
  if {[regexp {^u_(?:lane|slice)([0-3])\.(?:desc_launch_valid|result_launch_hit)} $name -> tile]} {
    return $tile
  }
  foreach {bus width} {desc_launch_fp 64 desc_launch_seq 2 result_launch_valid 4 result_launch_seq 2 result_launch_pba 48 column_words 32} {
    if {[regexp [format {^%s\\?\[(\d+)\\?\]} $bus] $name -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  return ""
}

set launch [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [set tile [launch_tile [$inst getName]]] ne ""} {
    dict lappend launch $tile $inst
  }
}
foreach tile [lsort [dict keys $launch]] {
  set box [[$block findInst u_tile$tile] getBBox]
  set x0 [expr {[$box xMin] + round(11.88 * $dbu)}]
  set y0 [expr {[$box yMax] + round(1.35 * $dbu)}]
  set index 0
  set named [lmap inst [dict get $launch $tile] {list [$inst getName] $inst}]
  foreach inst [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}] {
    $inst setLocation [expr {$x0 + round(1.08 * $dbu) * ($index % 80)}] [expr {$y0 + round(1.35 * $dbu) * ($index / 80)}]
    $inst setPlacementStatus FIRM
    lappend anchors [list [$inst getName] $inst]
    incr index
  }
  puts "launch registers above u_tile$tile: $index"
}

# RECEIVERS
# A trial (COLUMN_FENCES=1) fences the receiving registers and their selects over their tile for
# global placement, above the launch registers' rows (flow/dedup_top/columns.tcl). It is not
# used: at global route after one repair pass it read -331.1 ps against -96.6 ps without it
# (R26): every hop then runs the full distance between its tiles, from a launch register clocked
# up to 136 ps after its receiver, and the long buses detoured after the full reroute.
set column_fences [expr {[info exists ::env(COLUMN_FENCES)] && $::env(COLUMN_FENCES)}]
if {$column_fences} {
  source flow/dedup_top/columns.tcl
  set launch_rows [tcl::mathfunc::max {*}[lmap tile [dict keys $launch] {
    expr {([llength [dict get $launch $tile]] + 79) / 80}}]]
  fence_columns [expr {1.35 * ($launch_rows + 1) + 0.54}] 0.45
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62
if {$column_fences} {
  remove_column_fences
}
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
