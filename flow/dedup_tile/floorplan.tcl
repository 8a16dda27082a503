source flow/dedup_tile/setup.tcl

read_platform_lefs $macro_lefs
read_corner_libs SS $macro_libs
read_verilog $netlist
link_design $design
read_checked_sdc $func_sdc
check_constrained

# NETLIST AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# MACRO ROW
# Two facing pairs of way macros (MY, R0, MY, R0) turn their pins towards a 20 um channel that
# holds the tag compare and queue override logic. The middle pair stands back to back.
set site_width 0.054
set row_height 0.270
set halo 2.16
set channel 20.0
set ways {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  lappend ways [get_full_name $cell]
}
set ways [lsort -dictionary $ways]
set way_master [[$block findInst [lindex $ways 0]] getMaster]
set way_width [expr {[$way_master getWidth] / double($dbu)}]
set way_height [expr {[$way_master getHeight] / double($dbu)}]

set way_x [list $halo]
lappend way_x [on_grid [expr {[lindex $way_x 0] + $way_width + $channel}] $site_width]
lappend way_x [on_grid [expr {[lindex $way_x 1] + $way_width}] $site_width]
lappend way_x [on_grid [expr {[lindex $way_x 2] + $way_width + $channel}] $site_width]
set core_width [on_grid [expr {[lindex $way_x 3] + $way_width + $halo}] $site_width]

# OUTLINE
# The core height follows from the netlist at 50% utilization. B0 removes the strip that raises
# it to 56%, so every pin that must stay put lies below that strip in A0 already.
set a0_core_height [on_grid [expr {$netlist_area / 0.50 / $core_width}] $row_height]
set b0_core_height [on_grid [expr {$netlist_area / 0.56 / $core_width}] $row_height]
set b0_strip [expr {$a0_core_height - $b0_core_height}]
set core_height [expr {$outline eq "B0" ? $b0_core_height : $a0_core_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

puts [format "netlist area %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $netlist_area $core_width $core_height $die_width $die_height]
puts [format "utilization %.2f%%, B0 strip %.2f um" \
  [expr {100.0 * $netlist_area / ($core_width * $core_height)}] $b0_strip]

# WAY MACROS
# The row sits in the north, below about sixteen rows for the crossbar pins' flops in the B0
# outline, whose north edge lies lower by the B0 strip. A0 places the row where B0 needs it, so
# that both outlines share the macro row, the channels and the logic below them. A macro origin
# on a multiple of 2.16 um from the die corner is on the row grid and puts the M4 pins on M4
# tracks.
set north_rows [expr {16 * $row_height}]
set way_y [expr {floor(($margin + $b0_core_height - $north_rows - $halo - $way_height) / 2.16) * 2.16}]
foreach way $ways x $way_x orientation {MY R0 MY R0} {
  place_macro -macro_name $way -orientation $orientation \
    -location [list [expr {$margin + $x}] $way_y]
  [$block findInst $way] setPlacementStatus FIRM
}
check_macros

source flow/dedup_tile/pins.tcl

# TAPS
# The kit's taps serve both wells, so a tap every 25 um in each row keeps every cell within
# 12.5 um of one. Rows inside the halo are cut.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

finish_stage $build_dir/3_floorplan.odb
