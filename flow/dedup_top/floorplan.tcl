source flow/dedup_top/setup.tcl

read_platform_lefs $macro_lefs
read_corner_libs SS $macro_libs
read_verilog $netlist
link_design $design
read_checked_sdc $func_sdc
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE ROW
# Tile origins are multiples of 0.432 um across and 2.16 um up, where the site, the rows and the
# M1 to M5 tracks of both levels agree, so every tile pin lands on a top track. The channel is
# the widest that keeps this spacing without passing 10.8 um.
set tiles {}
foreach cell [get_cells -filter "ref_name == dedup_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
set tile_master [[ord::get_db] findMaster dedup_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set margin 1.08
set side 5.4
set channel [expr {floor(($tile_width + 10.8) / 0.432 + 1e-6) * 0.432 - $tile_width}]
set tile_y 4.32
set tile_x {}
set x [expr {$margin + $side}]
foreach tile $tiles {
  lappend tile_x $x
  set x [expr {$x + $tile_width + $channel}]
}

# OUTLINE
# A band of about 40 um above the tiles holds each lane's crossbar slots, reorder buffer,
# coalescer and record macros over its own tile.
set band 40.0
set core_width [expr {$x - $channel + $side - $margin}]
set core_height [on_grid [expr {$tile_y + $tile_height + $band - $margin}] 0.27]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "die %.3f x %.3f um, tiles %.2f x %.2f um at x %s, band %.2f um" \
  $die_width $die_height $tile_width $tile_height $tile_x \
  [expr {$margin + $core_height - $tile_y - $tile_height}]]

foreach tile $tiles x $tile_x {
  place_macro -macro_name $tile -orientation R0 -location [list $x $tile_y]
  [$block findInst $tile] setPlacementStatus FIRM
}

# RECORD MACROS
# Over each tile the lane's two record macros face each other across a 10.8 um channel at the
# north of the band, which leaves the band's south part, next to the tile's crossbar pins, to
# the slots and the reorder buffer.
set halo 1.08
set record_channel 10.8
set record_master [[ord::get_db] findMaster fakeregfile_64x64]
set record_width [expr {[$record_master getWidth] / double($dbu)}]
set record_height [expr {[$record_master getHeight] / double($dbu)}]
set record_y [expr {floor(($margin + $core_height - $halo - $record_height) / 2.16) * 2.16}]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  set name [get_full_name $cell]
  regexp {u_lane([0-3])\..*u_record_(low|high)\.} $name -> lane half
  set center [expr {[lindex $tile_x $lane] + $tile_width / 2}]
  if {$half eq "low"} {
    set x [expr {$center - $record_channel / 2 - $record_width}]
    set orientation MY
  } else {
    set x [expr {$center + $record_channel / 2}]
    set orientation R0
  }
  set x [expr {$margin + [on_grid [expr {$x - $margin}] 0.054]}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $record_y]
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

source flow/dedup_top/pins.tcl

# TAPS
# The halo leaves 2.16 um of rows under the tiles for the lane port buffers.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

finish_stage $build_dir/3_floorplan.odb
