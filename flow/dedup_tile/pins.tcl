# SOUTH EDGE
# Lane ingest, alternating M5 and M3. The top's lane ports sit straight below these pins.
set ingest [concat [bus in_tdata 256] [bus in_tuser 48] in_tvalid in_tlast in_tready]
place_pin_row $ingest south {M5 M3} 12.6 0.288

# NORTH EDGE
# Crossbar pins only, since B0 lets them slide along this edge.
set descriptor [concat desc_valid [bus desc_seq 2] [bus desc_lba 48] [bus desc_fp 64]]
set probe [concat probe_valid probe_soon [bus probe_lane 2] [bus probe_seq 2] [bus probe_fp 62]]
set result [concat res_valid res_hit [bus res_lane 2] [bus res_seq 2] [bus res_pba 48]]
set insert [concat ins_valid ins_ready [bus ins_fp 62] [bus ins_pba 48]]
set offset 11.8
foreach group [list $descriptor $probe $result $insert] {
  set offset [expr {[place_pin_row $group north M5 $offset 0.24] + 2.0}]
}

# SIDE EDGES
# Clock, reset, test, control and event pins stay low on the sides, clear of the B0 strip and of
# the way macros in both outlines. Each scan_out[k] faces scan_in[k] of the next tile east.
set west [concat [bus scan_in 8] scan_en core_rst_n lane_stop]
set east [concat [bus scan_out 8] clear_done ev_frame_err ev_insert ev_evict]
place_pin_row $west west M4 24.0 0.96
place_pin_row $east east M4 24.0 0.96
place_edge_pin core_clk west M4 38.4
