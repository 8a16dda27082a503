// Top level of the deduplication engine: four tiles, crossbar, lane back end and registers.
module dedup_top (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire [255:0] s0_axis_tdata,
    input  wire [47:0]  s0_axis_tuser,
    input  wire         s0_axis_tvalid,
    input  wire         s0_axis_tlast,
    output wire         s0_axis_tready,

    input  wire [255:0] s1_axis_tdata,
    input  wire [47:0]  s1_axis_tuser,
    input  wire         s1_axis_tvalid,
    input  wire         s1_axis_tlast,
    output wire         s1_axis_tready,

    input  wire [255:0] s2_axis_tdata,
    input  wire [47:0]  s2_axis_tuser,
    input  wire         s2_axis_tvalid,
    input  wire         s2_axis_tlast,
    output wire         s2_axis_tready,

    input  wire [255:0] s3_axis_tdata,
    input  wire [47:0]  s3_axis_tuser,
    input  wire         s3_axis_tvalid,
    input  wire         s3_axis_tlast,
    output wire         s3_axis_tready,

    output wire         md_rec_valid,
    input  wire         md_rec_ready,
    output wire [1:0]   md_rec_lane,
    output wire [127:0] md_rec_data,

    input  wire         md_ins_valid,
    output wire         md_ins_ready,
    input  wire [63:0]  md_ins_fp,
    input  wire [47:0]  md_ins_pba,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready
);

wire         core_rst_pipe_n;
wire         reg_rst_sync_n;
wire [39:0]  scan_chain;

// tile pins, index = tile
wire [3:0]   lane_stop;
wire [3:0]   desc_valid;
wire [255:0] desc_fp;
wire [191:0] desc_lba;
wire [7:0]   desc_seq;
wire [3:0]   probe_valid;
wire [247:0] probe_fp;
wire [7:0]   probe_lane;
wire [7:0]   probe_seq;
wire [3:0]   probe_soon;
wire [3:0]   res_valid;
wire [7:0]   res_lane;
wire [7:0]   res_seq;
wire [3:0]   res_hit;
wire [191:0] res_pba;
wire [3:0]   ins_valid;
wire [247:0] ins_fp;
wire [191:0] ins_pba;
wire [3:0]   ins_ready;
wire [3:0]   clear_done;
wire [3:0]   ev_frame_err;
wire [3:0]   ev_insert;
wire [3:0]   ev_evict;
wire         tables_clear;

// crossbar hops, first registers
wire [3:0]   desc_launch_valid;
wire [255:0] desc_launch_fp;
wire [7:0]   desc_launch_seq;
wire [15:0]  result_launch_valid;            // index 4 * slice + lane
wire [7:0]   result_launch_seq;
wire [3:0]   result_launch_hit;
wire [191:0] result_launch_pba;

// insert path
wire         insert_valid;
wire [63:0]  insert_fp;
wire [47:0]  insert_pba;
wire         insert_pop;
wire [3:0]   route_valid;
wire [61:0]  route_fp;
wire [47:0]  route_pba;

// record path
wire [3:0]   record_written;
wire [3:0]   record_grant;
wire [3:0]   read_valid;
wire [511:0] read_data;
wire         output_pop;

// registers and counters
wire         reg_reset_active;
wire [3:0]   control_lane_stop;
wire [15:0]  control_idle_limit;
wire         flush_request;
wire         clear_request;
wire [3:0]   config_lane_stop;
wire [15:0]  config_idle_limit;
wire         flush_pulse;
wire         clear_pulse;
wire         status_ready;
wire [3:0]   status_full;
wire [255:0] slice_counts;
wire [31:0]  counter_select;
wire [127:0] column_words;

// RESETS
reset_pipe u_reset (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .core_rst_pipe_n (core_rst_pipe_n),
    .reg_rst_sync_n  (reg_rst_sync_n)
);

// SCAN
// The tile chains run in series; the top's own flops are added behind
// u_tile3 when scan is inserted.
assign scan_chain[7:0] = scan_in;
assign scan_out = scan_chain[39:32];

// TILES
dedup_tile u_tile0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_pipe_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[7:0]),
    .scan_out     (scan_chain[15:8]),
    .in_tdata     (s0_axis_tdata),
    .in_tuser     (s0_axis_tuser),
    .in_tvalid    (s0_axis_tvalid),
    .in_tlast     (s0_axis_tlast),
    .in_tready    (s0_axis_tready),
    .lane_stop    (lane_stop[0]),
    .desc_valid   (desc_valid[0]),
    .desc_fp      (desc_fp[63:0]),
    .desc_lba     (desc_lba[47:0]),
    .desc_seq     (desc_seq[1:0]),
    .probe_valid  (probe_valid[0]),
    .probe_fp     (probe_fp[61:0]),
    .probe_lane   (probe_lane[1:0]),
    .probe_seq    (probe_seq[1:0]),
    .probe_soon   (probe_soon[0]),
    .res_valid    (res_valid[0]),
    .res_lane     (res_lane[1:0]),
    .res_seq      (res_seq[1:0]),
    .res_hit      (res_hit[0]),
    .res_pba      (res_pba[47:0]),
    .ins_valid    (ins_valid[0]),
    .ins_fp       (ins_fp[61:0]),
    .ins_pba      (ins_pba[47:0]),
    .ins_ready    (ins_ready[0]),
    .clear_done   (clear_done[0]),
    .ev_frame_err (ev_frame_err[0]),
    .ev_insert    (ev_insert[0]),
    .ev_evict     (ev_evict[0])
);

dedup_tile u_tile1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_pipe_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[15:8]),
    .scan_out     (scan_chain[23:16]),
    .in_tdata     (s1_axis_tdata),
    .in_tuser     (s1_axis_tuser),
    .in_tvalid    (s1_axis_tvalid),
    .in_tlast     (s1_axis_tlast),
    .in_tready    (s1_axis_tready),
    .lane_stop    (lane_stop[1]),
    .desc_valid   (desc_valid[1]),
    .desc_fp      (desc_fp[127:64]),
    .desc_lba     (desc_lba[95:48]),
    .desc_seq     (desc_seq[3:2]),
    .probe_valid  (probe_valid[1]),
    .probe_fp     (probe_fp[123:62]),
    .probe_lane   (probe_lane[3:2]),
    .probe_seq    (probe_seq[3:2]),
    .probe_soon   (probe_soon[1]),
    .res_valid    (res_valid[1]),
    .res_lane     (res_lane[3:2]),
    .res_seq      (res_seq[3:2]),
    .res_hit      (res_hit[1]),
    .res_pba      (res_pba[95:48]),
    .ins_valid    (ins_valid[1]),
    .ins_fp       (ins_fp[123:62]),
    .ins_pba      (ins_pba[95:48]),
    .ins_ready    (ins_ready[1]),
    .clear_done   (clear_done[1]),
    .ev_frame_err (ev_frame_err[1]),
    .ev_insert    (ev_insert[1]),
    .ev_evict     (ev_evict[1])
);

dedup_tile u_tile2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_pipe_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[23:16]),
    .scan_out     (scan_chain[31:24]),
    .in_tdata     (s2_axis_tdata),
    .in_tuser     (s2_axis_tuser),
    .in_tvalid    (s2_axis_tvalid),
    .in_tlast     (s2_axis_tlast),
    .in_tready    (s2_axis_tready),
    .lane_stop    (lane_stop[2]),
    .desc_valid   (desc_valid[2]),
    .desc_fp      (desc_fp[191:128]),
    .desc_lba     (desc_lba[143:96]),
    .desc_seq     (desc_seq[5:4]),
    .probe_valid  (probe_valid[2]),
    .probe_fp     (probe_fp[185:124]),
    .probe_lane   (probe_lane[5:4]),
    .probe_seq    (probe_seq[5:4]),
    .probe_soon   (probe_soon[2]),
    .res_valid    (res_valid[2]),
    .res_lane     (res_lane[5:4]),
    .res_seq      (res_seq[5:4]),
    .res_hit      (res_hit[2]),
    .res_pba      (res_pba[143:96]),
    .ins_valid    (ins_valid[2]),
    .ins_fp       (ins_fp[185:124]),
    .ins_pba      (ins_pba[143:96]),
    .ins_ready    (ins_ready[2]),
    .clear_done   (clear_done[2]),
    .ev_frame_err (ev_frame_err[2]),
    .ev_insert    (ev_insert[2]),
    .ev_evict     (ev_evict[2])
);

dedup_tile u_tile3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_pipe_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[31:24]),
    .scan_out     (scan_chain[39:32]),
    .in_tdata     (s3_axis_tdata),
    .in_tuser     (s3_axis_tuser),
    .in_tvalid    (s3_axis_tvalid),
    .in_tlast     (s3_axis_tlast),
    .in_tready    (s3_axis_tready),
    .lane_stop    (lane_stop[3]),
    .desc_valid   (desc_valid[3]),
    .desc_fp      (desc_fp[255:192]),
    .desc_lba     (desc_lba[191:144]),
    .desc_seq     (desc_seq[7:6]),
    .probe_valid  (probe_valid[3]),
    .probe_fp     (probe_fp[247:186]),
    .probe_lane   (probe_lane[7:6]),
    .probe_seq    (probe_seq[7:6]),
    .probe_soon   (probe_soon[3]),
    .res_valid    (res_valid[3]),
    .res_lane     (res_lane[7:6]),
    .res_seq      (res_seq[7:6]),
    .res_hit      (res_hit[3]),
    .res_pba      (res_pba[191:144]),
    .ins_valid    (ins_valid[3]),
    .ins_fp       (ins_fp[247:186]),
    .ins_pba      (ins_pba[191:144]),
    .ins_ready    (ins_ready[3]),
    .clear_done   (clear_done[3]),
    .ev_frame_err (ev_frame_err[3]),
    .ev_insert    (ev_insert[3]),
    .ev_evict     (ev_evict[3])
);

// PROBE CROSSBAR AND INSERT HOPS
// Each crossbar hop has a launch register above the sending tile and a second
// register above the receiving one. Synthesis names the launch registers after
// the desc_launch and result_launch buses, which are indexed by sender, so the
// floorplan can place each one beside its own tile.
slice_port #(
    .SLICE (2'd0)
) u_slice0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_pipe_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_launch_valid),
    .desc_fp             (desc_launch_fp),
    .desc_seq            (desc_launch_seq),
    .probe_valid         (probe_valid[0]),
    .probe_fp            (probe_fp[61:0]),
    .probe_lane          (probe_lane[1:0]),
    .probe_seq           (probe_seq[1:0]),
    .probe_soon          (probe_soon[0]),
    .res_valid           (res_valid[0]),
    .res_lane            (res_lane[1:0]),
    .res_seq             (res_seq[1:0]),
    .res_hit             (res_hit[0]),
    .res_pba             (res_pba[47:0]),
    .result_launch_valid (result_launch_valid[3:0]),
    .result_launch_seq   (result_launch_seq[1:0]),
    .result_launch_hit   (result_launch_hit[0]),
    .result_launch_pba   (result_launch_pba[47:0]),
    .route_valid         (route_valid[0]),
    .route_fp            (route_fp),
    .route_pba           (route_pba),
    .ins_valid           (ins_valid[0]),
    .ins_fp              (ins_fp[61:0]),
    .ins_pba             (ins_pba[47:0]),
    .insert_event        (ev_insert[0]),
    .evict_event         (ev_evict[0]),
    .counter_clear       (clear_pulse),
    .counts              (slice_counts[63:0])
);

slice_port #(
    .SLICE (2'd1)
) u_slice1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_pipe_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_launch_valid),
    .desc_fp             (desc_launch_fp),
    .desc_seq            (desc_launch_seq),
    .probe_valid         (probe_valid[1]),
    .probe_fp            (probe_fp[123:62]),
    .probe_lane          (probe_lane[3:2]),
    .probe_seq           (probe_seq[3:2]),
    .probe_soon          (probe_soon[1]),
    .res_valid           (res_valid[1]),
    .res_lane            (res_lane[3:2]),
    .res_seq             (res_seq[3:2]),
    .res_hit             (res_hit[1]),
    .res_pba             (res_pba[95:48]),
    .result_launch_valid (result_launch_valid[7:4]),
    .result_launch_seq   (result_launch_seq[3:2]),
    .result_launch_hit   (result_launch_hit[1]),
    .result_launch_pba   (result_launch_pba[95:48]),
    .route_valid         (route_valid[1]),
    .route_fp            (route_fp),
    .route_pba           (route_pba),
    .ins_valid           (ins_valid[1]),
    .ins_fp              (ins_fp[123:62]),
    .ins_pba             (ins_pba[95:48]),
    .insert_event        (ev_insert[1]),
    .evict_event         (ev_evict[1]),
    .counter_clear       (clear_pulse),
    .counts              (slice_counts[127:64])
);

slice_port #(
    .SLICE (2'd2)
) u_slice2 (
    .clk                 (core_clk),
    .rst_n               (core_rst_pipe_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_launch_valid),
    .desc_fp             (desc_launch_fp),
    .desc_seq            (desc_launch_seq),
    .probe_valid         (probe_valid[2]),
    .probe_fp            (probe_fp[185:124]),
    .probe_lane          (probe_lane[5:4]),
    .probe_seq           (probe_seq[5:4]),
    .probe_soon          (probe_soon[2]),
    .res_valid           (res_valid[2]),
    .res_lane            (res_lane[5:4]),
    .res_seq             (res_seq[5:4]),
    .res_hit             (res_hit[2]),
    .res_pba             (res_pba[143:96]),
    .result_launch_valid (result_launch_valid[11:8]),
    .result_launch_seq   (result_launch_seq[5:4]),
    .result_launch_hit   (result_launch_hit[2]),
    .result_launch_pba   (result_launch_pba[143:96]),
    .route_valid         (route_valid[2]),
    .route_fp            (route_fp),
    .route_pba           (route_pba),
    .ins_valid           (ins_valid[2]),
    .ins_fp              (ins_fp[185:124]),
    .ins_pba             (ins_pba[143:96]),
    .insert_event        (ev_insert[2]),
    .evict_event         (ev_evict[2]),
    .counter_clear       (clear_pulse),
    .counts              (slice_counts[191:128])
);

slice_port #(
    .SLICE (2'd3)
) u_slice3 (
    .clk                 (core_clk),
    .rst_n               (core_rst_pipe_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_launch_valid),
    .desc_fp             (desc_launch_fp),
    .desc_seq            (desc_launch_seq),
    .probe_valid         (probe_valid[3]),
    .probe_fp            (probe_fp[247:186]),
    .probe_lane          (probe_lane[7:6]),
    .probe_seq           (probe_seq[7:6]),
    .probe_soon          (probe_soon[3]),
    .res_valid           (res_valid[3]),
    .res_lane            (res_lane[7:6]),
    .res_seq             (res_seq[7:6]),
    .res_hit             (res_hit[3]),
    .res_pba             (res_pba[191:144]),
    .result_launch_valid (result_launch_valid[15:12]),
    .result_launch_seq   (result_launch_seq[7:6]),
    .result_launch_hit   (result_launch_hit[3]),
    .result_launch_pba   (result_launch_pba[191:144]),
    .route_valid         (route_valid[3]),
    .route_fp            (route_fp),
    .route_pba           (route_pba),
    .ins_valid           (ins_valid[3]),
    .ins_fp              (ins_fp[247:186]),
    .ins_pba             (ins_pba[191:144]),
    .insert_event        (ev_insert[3]),
    .evict_event         (ev_evict[3]),
    .counter_clear       (clear_pulse),
    .counts              (slice_counts[255:192])
);

// LANE BACK END
// The four tiles' flags are combined and registered once in the band, so that
// no path from a tile crosses the whole die to the east or west end.
reg tables_clear_q;

always @(posedge core_clk)
    tables_clear_q <= &clear_done;

assign tables_clear = tables_clear_q;

// Each lane unit also reads out the counters of the slice in its column.
lane_unit u_lane0 (
    .clk               (core_clk),
    .rst_n             (core_rst_pipe_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid[0]),
    .desc_fp           (desc_fp[63:0]),
    .desc_lba          (desc_lba[47:0]),
    .desc_seq          (desc_seq[1:0]),
    .frame_error       (ev_frame_err[0]),
    .lane_stop         (lane_stop[0]),
    .desc_launch_valid (desc_launch_valid[0]),
    .desc_launch_fp    (desc_launch_fp[63:0]),
    .desc_launch_seq   (desc_launch_seq[1:0]),
    .res_valid         ({result_launch_valid[12], result_launch_valid[8], result_launch_valid[4], result_launch_valid[0]}),
    .res_seq           (result_launch_seq),
    .res_hit           (result_launch_hit),
    .res_pba           (result_launch_pba),
    .stop_request      (config_lane_stop[0]),
    .tables_clear      (tables_clear),
    .idle_limit        (config_idle_limit),
    .flush_pulse       (flush_pulse),
    .clear_pulse       (clear_pulse),
    .record_written    (record_written[0]),
    .read_grant        (record_grant[0]),
    .read_valid        (read_valid[0]),
    .read_data         (read_data[127:0]),
    .slice_counts      (slice_counts[63:0]),
    .read_select       (counter_select[7:0]),
    .read_word         (column_words[31:0])
);

lane_unit u_lane1 (
    .clk               (core_clk),
    .rst_n             (core_rst_pipe_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid[1]),
    .desc_fp           (desc_fp[127:64]),
    .desc_lba          (desc_lba[95:48]),
    .desc_seq          (desc_seq[3:2]),
    .frame_error       (ev_frame_err[1]),
    .lane_stop         (lane_stop[1]),
    .desc_launch_valid (desc_launch_valid[1]),
    .desc_launch_fp    (desc_launch_fp[127:64]),
    .desc_launch_seq   (desc_launch_seq[3:2]),
    .res_valid         ({result_launch_valid[13], result_launch_valid[9], result_launch_valid[5], result_launch_valid[1]}),
    .res_seq           (result_launch_seq),
    .res_hit           (result_launch_hit),
    .res_pba           (result_launch_pba),
    .stop_request      (config_lane_stop[1]),
    .tables_clear      (tables_clear),
    .idle_limit        (config_idle_limit),
    .flush_pulse       (flush_pulse),
    .clear_pulse       (clear_pulse),
    .record_written    (record_written[1]),
    .read_grant        (record_grant[1]),
    .read_valid        (read_valid[1]),
    .read_data         (read_data[255:128]),
    .slice_counts      (slice_counts[127:64]),
    .read_select       (counter_select[15:8]),
    .read_word         (column_words[63:32])
);

lane_unit u_lane2 (
    .clk               (core_clk),
    .rst_n             (core_rst_pipe_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid[2]),
    .desc_fp           (desc_fp[191:128]),
    .desc_lba          (desc_lba[143:96]),
    .desc_seq          (desc_seq[5:4]),
    .frame_error       (ev_frame_err[2]),
    .lane_stop         (lane_stop[2]),
    .desc_launch_valid (desc_launch_valid[2]),
    .desc_launch_fp    (desc_launch_fp[191:128]),
    .desc_launch_seq   (desc_launch_seq[5:4]),
    .res_valid         ({result_launch_valid[14], result_launch_valid[10], result_launch_valid[6], result_launch_valid[2]}),
    .res_seq           (result_launch_seq),
    .res_hit           (result_launch_hit),
    .res_pba           (result_launch_pba),
    .stop_request      (config_lane_stop[2]),
    .tables_clear      (tables_clear),
    .idle_limit        (config_idle_limit),
    .flush_pulse       (flush_pulse),
    .clear_pulse       (clear_pulse),
    .record_written    (record_written[2]),
    .read_grant        (record_grant[2]),
    .read_valid        (read_valid[2]),
    .read_data         (read_data[383:256]),
    .slice_counts      (slice_counts[191:128]),
    .read_select       (counter_select[23:16]),
    .read_word         (column_words[95:64])
);

lane_unit u_lane3 (
    .clk               (core_clk),
    .rst_n             (core_rst_pipe_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid[3]),
    .desc_fp           (desc_fp[255:192]),
    .desc_lba          (desc_lba[191:144]),
    .desc_seq          (desc_seq[7:6]),
    .frame_error       (ev_frame_err[3]),
    .lane_stop         (lane_stop[3]),
    .desc_launch_valid (desc_launch_valid[3]),
    .desc_launch_fp    (desc_launch_fp[255:192]),
    .desc_launch_seq   (desc_launch_seq[7:6]),
    .res_valid         ({result_launch_valid[15], result_launch_valid[11], result_launch_valid[7], result_launch_valid[3]}),
    .res_seq           (result_launch_seq),
    .res_hit           (result_launch_hit),
    .res_pba           (result_launch_pba),
    .stop_request      (config_lane_stop[3]),
    .tables_clear      (tables_clear),
    .idle_limit        (config_idle_limit),
    .flush_pulse       (flush_pulse),
    .clear_pulse       (clear_pulse),
    .record_written    (record_written[3]),
    .read_grant        (record_grant[3]),
    .read_valid        (read_valid[3]),
    .read_data         (read_data[511:384]),
    .slice_counts      (slice_counts[255:192]),
    .read_select       (counter_select[31:24]),
    .read_word         (column_words[127:96])
);

// INSERT PORT
md_ins_skid u_md_ins (
    .clk          (core_clk),
    .rst_n        (core_rst_pipe_n),
    .scan_en      (scan_en),
    .tables_clear (tables_clear),
    .md_ins_valid (md_ins_valid),
    .md_ins_ready (md_ins_ready),
    .md_ins_fp    (md_ins_fp),
    .md_ins_pba   (md_ins_pba),
    .head_valid   (insert_valid),
    .head_fp      (insert_fp),
    .head_pba     (insert_pba),
    .pop          (insert_pop)
);

insert_router u_router (
    .clk         (core_clk),
    .rst_n       (core_rst_pipe_n),
    .scan_en     (scan_en),
    .head_valid  (insert_valid),
    .head_fp     (insert_fp),
    .head_pba    (insert_pba),
    .pop         (insert_pop),
    .ins_ready   (ins_ready),
    .route_valid (route_valid),
    .route_fp    (route_fp),
    .route_pba   (route_pba)
);

// RECORD PORT
record_arbiter u_record_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_pipe_n),
    .record_written (record_written),
    .pop            (output_pop),
    .grant          (record_grant)
);

md_rec_port u_md_rec (
    .clk          (core_clk),
    .rst_n        (core_rst_pipe_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .md_rec_valid (md_rec_valid),
    .md_rec_ready (md_rec_ready),
    .md_rec_lane  (md_rec_lane),
    .md_rec_data  (md_rec_data),
    .pop          (output_pop)
);

// REGISTERS
reg_block u_reg (
    .clk                (reg_clk),
    .rst_n              (reg_rst_sync_n),
    .core_clk           (core_clk),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .reset_active       (reg_reset_active),
    .control_lane_stop  (control_lane_stop),
    .control_idle_limit (control_idle_limit),
    .flush_request      (flush_request),
    .clear_request      (clear_request),
    .status_ready       (status_ready),
    .status_full        (status_full),
    .counter_select     (counter_select),
    .column_words       (column_words)
);

command_sync u_command (
    .clk                (core_clk),
    .rst_n              (core_rst_pipe_n),
    .reg_reset          (reg_reset_active),
    .control_lane_stop  (control_lane_stop),
    .control_idle_limit (control_idle_limit),
    .flush_request      (flush_request),
    .clear_request      (clear_request),
    .clear_done         (clear_done),
    .ins_ready          (ins_ready),
    .lane_stop          (config_lane_stop),
    .idle_limit         (config_idle_limit),
    .flush_pulse        (flush_pulse),
    .clear_pulse        (clear_pulse),
    .status_ready       (status_ready),
    .status_full        (status_full)
);

endmodule
