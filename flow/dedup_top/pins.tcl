# SOUTH EDGE
# Each lane port lies straight below the ingest pin of its tile, on the same layer.
foreach tile $tiles x $tile_x {
  regexp {u_tile([0-3])} $tile -> lane
  foreach mterm [$tile_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^in_(.*)$} $name -> field]} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set offset [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pin s${lane}_axis_$field south $layer $offset
  }
}

# WEST AND EAST EDGES
# These pins stay where the bands of A0 and B0 overlap: above the A0 tiles' halo (the tiles end
# at 160.38 um) and below B0's north edge (185.22 um). The offset is fixed, not taken from the
# tile, so that both outlines place them alike.
set west [concat core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
foreach channel {aw w b ar r} {
  set group {}
  foreach port [get_ports s_axil_${channel}*] {
    lappend group [get_full_name $port]
  }
  set west [concat $west [lsort -dictionary $group]]
}
place_pin_row $west west {M4 M6} 161.5 0.16

set east [concat md_rec_valid md_rec_ready [bus md_rec_lane 2] [bus md_rec_data 128] \
  md_ins_valid md_ins_ready [bus md_ins_fp 64] [bus md_ins_pba 48]]
place_pin_row $east east {M4 M6} 161.5 0.09
