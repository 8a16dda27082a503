// Deduplication partition: one lane's fingerprint unit and one index slice.
module dedup_tile #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // LANE INGEST
    input  wire [255:0] in_tdata,
    input  wire [47:0]  in_tuser,
    input  wire         in_tvalid,
    input  wire         in_tlast,
    output wire         in_tready,
    input  wire         lane_stop,

    // DESCRIPTOR
    output wire         desc_valid,
    output wire [63:0]  desc_fp,
    output wire [47:0]  desc_lba,
    output wire [1:0]   desc_seq,

    // PROBE AND RESULT
    input  wire         probe_valid,
    input  wire [61:0]  probe_fp,
    input  wire [1:0]   probe_lane,
    input  wire [1:0]   probe_seq,
    input  wire         probe_soon,
    output wire         res_valid,
    output wire [1:0]   res_lane,
    output wire [1:0]   res_seq,
    output wire         res_hit,
    output wire [47:0]  res_pba,

    // INSERT
    input  wire         ins_valid,
    input  wire [61:0]  ins_fp,
    input  wire [47:0]  ins_pba,
    output wire         ins_ready,

    // STATUS AND EVENTS
    output wire         clear_done,
    output wire         ev_frame_err,
    output wire         ev_insert,
    output wire         ev_evict
);

    // RESET REGISTER
    reg rst_q;

    always @(posedge core_clk) begin
        rst_q <= core_rst_n;
    end

    // Chains are stitched by scan insertion
    assign scan_out = 8'b0;

    // INGEST
    wire         beat_valid;
    wire         beat_first;
    wire         beat_last;
    wire [255:0] beat_data;
    wire [47:0]  beat_lba;

    lane_ingest u_ingest (
        .clk         (core_clk),
        .rst_n       (rst_q),
        .scan_en     (scan_en),
        .clear_done  (clear_done),
        .lane_stop   (lane_stop),
        .in_tdata    (in_tdata),
        .in_tuser    (in_tuser),
        .in_tvalid   (in_tvalid),
        .in_tlast    (in_tlast),
        .in_tready   (in_tready),
        .beat_valid  (beat_valid),
        .beat_first  (beat_first),
        .beat_last   (beat_last),
        .beat_data   (beat_data),
        .beat_lba    (beat_lba),
        .frame_error (ev_frame_err)
    );

    // FINGERPRINT
    fingerprint_unit u_fingerprint (
        .clk        (core_clk),
        .rst_n      (rst_q),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .beat_data  (beat_data),
        .beat_lba   (beat_lba),
        .desc_valid (desc_valid),
        .desc_fp    (desc_fp),
        .desc_lba   (desc_lba),
        .desc_seq   (desc_seq)
    );

    // TABLE CLEAR
    wire       clearing;
    wire [7:0] clear_bucket;

    table_clear u_clear (
        .clk          (core_clk),
        .rst_n        (rst_q),
        .clearing     (clearing),
        .clear_bucket (clear_bucket),
        .clear_done   (clear_done)
    );

    // INSERT FIFO
    wire        fifo_valid;
    wire [53:0] fifo_tag;
    wire [7:0]  fifo_bucket;
    wire [47:0] fifo_pba;
    wire        insert_decide;

    // The head is popped one edge after its read is latched. No insert read can
    // be latched at that edge, so the next read always sees the next head.
    insert_fifo u_insert_fifo (
        .clk         (core_clk),
        .rst_n       (rst_q),
        .scan_en     (scan_en),
        .ins_valid   (ins_valid),
        .ins_fp      (ins_fp),
        .ins_pba     (ins_pba),
        .ins_ready   (ins_ready),
        .pop         (insert_decide),
        .head_valid  (fifo_valid),
        .head_tag    (fifo_tag),
        .head_bucket (fifo_bucket),
        .head_pba    (fifo_pba)
    );

    // ARBITRATION
    wire         probe_read;
    wire         insert_read;
    wire         drain_write;
    wire [7:0]   read_bucket;
    wire         probe_decide;
    wire [5:0]   occupancy;
    wire         head_valid;
    wire [7:0]   head_bucket;
    wire [1:0]   head_way;
    wire [117:0] head_word;
    wire [3:0]   ram_enable;
    wire         ram_write;
    wire [7:0]   ram_address;
    wire [127:0] ram_write_data;

    slice_arbiter #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_arbiter (
        .clk            (core_clk),
        .rst_n          (rst_q),
        .clearing       (clearing),
        .clear_bucket   (clear_bucket),
        .probe_valid    (probe_valid),
        .probe_soon     (probe_soon),
        .probe_bucket   (probe_fp[7:0]),
        .fifo_valid     (fifo_valid),
        .fifo_bucket    (fifo_bucket),
        .occupancy      (occupancy),
        .head_valid     (head_valid),
        .head_bucket    (head_bucket),
        .head_way       (head_way),
        .head_word      (head_word),
        .probe_read     (probe_read),
        .insert_read    (insert_read),
        .drain_write    (drain_write),
        .read_bucket    (read_bucket),
        .probe_decide   (probe_decide),
        .insert_decide  (insert_decide),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data)
    );

    // WAY MACROS
    wire [4*128-1:0] ram_words;

    way_ram u_way0 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[0]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_words[0*128 +: 128])
    );

    way_ram u_way1 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[1]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_words[1*128 +: 128])
    );

    way_ram u_way2 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[2]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_words[2*128 +: 128])
    );

    way_ram u_way3 (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[3]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_words[3*128 +: 128])
    );

    // MACRO CHANNELS
    wire [53:0]     read_tag;
    wire [3:0]      way_hit;
    wire [3:0]      way_valid;
    wire [4*48-1:0] way_pba;
    wire [4*16-1:0] way_age;

    way_compare u_channel0 (
        .ram_words (ram_words[0*128 +: 256]),
        .read_tag  (read_tag),
        .way_hit   (way_hit[1:0]),
        .way_valid (way_valid[1:0]),
        .way_pba   (way_pba[0*48 +: 96]),
        .way_age   (way_age[0*16 +: 32])
    );

    way_compare u_channel1 (
        .ram_words (ram_words[2*128 +: 256]),
        .read_tag  (read_tag),
        .way_hit   (way_hit[3:2]),
        .way_valid (way_valid[3:2]),
        .way_pba   (way_pba[2*48 +: 96]),
        .way_age   (way_age[2*16 +: 32])
    );

    // PENDING QUEUE
    wire [53:0]              read_tag_next = probe_read ? probe_fp[61:8] : fifo_tag;
    wire [4*QUEUE_DEPTH-1:0] match;
    wire [3:0]               select_valid;
    wire [3:0]               select_tag_equal;
    wire [4*64-1:0]          select_words;
    wire [3:0]               bypass_select;
    wire                     bypass_tag_equal;
    wire [63:0]              bypass_word;
    wire                     write_enable;
    wire                     write_merge;
    wire [QUEUE_DEPTH-1:0]   write_merge_slot;
    wire [1:0]               write_way;
    wire [7:0]               write_bucket;
    wire [117:0]             write_word;

    pending_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk              (core_clk),
        .rst_n            (rst_q),
        .scan_en          (scan_en),
        .read_latch       (probe_read | insert_read),
        .read_bucket      (read_bucket),
        .read_tag_next    (read_tag_next),
        .match            (match),
        .select_valid     (select_valid),
        .select_tag_equal (select_tag_equal),
        .select_words     (select_words),
        .bypass_select    (bypass_select),
        .bypass_tag_equal (bypass_tag_equal),
        .bypass_word      (bypass_word),
        .write_enable     (write_enable),
        .write_merge      (write_merge),
        .write_merge_slot (write_merge_slot),
        .write_way        (write_way),
        .write_bucket     (write_bucket),
        .write_word       (write_word),
        .drain_write      (drain_write),
        .head_valid       (head_valid),
        .head_bucket      (head_bucket),
        .head_way         (head_way),
        .head_word        (head_word),
        .occupancy        (occupancy)
    );

    // DECIDE
    wire [3:0]      merged_valid;
    wire [3:0]      tag_equal;
    wire [4*16-1:0] merged_ages;

    slice_decide u_decide (
        .clk              (core_clk),
        .rst_n            (rst_q),
        .scan_en          (scan_en),
        .probe_read       (probe_read),
        .insert_read      (insert_read),
        .read_tag_next    (read_tag_next),
        .probe_lane       (probe_lane),
        .probe_seq        (probe_seq),
        .probe_decide     (probe_decide),
        .read_tag         (read_tag),
        .way_hit          (way_hit),
        .way_valid        (way_valid),
        .way_pba          (way_pba),
        .way_age          (way_age),
        .select_valid     (select_valid),
        .select_tag_equal (select_tag_equal),
        .select_words     (select_words),
        .bypass_select    (bypass_select),
        .bypass_tag_equal (bypass_tag_equal),
        .bypass_word      (bypass_word),
        .merged_valid     (merged_valid),
        .tag_equal        (tag_equal),
        .merged_ages      (merged_ages),
        .res_valid        (res_valid),
        .res_lane         (res_lane),
        .res_seq          (res_seq),
        .res_hit          (res_hit),
        .res_pba          (res_pba)
    );

    // INSERT STAGES
    insert_stage #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_insert (
        .clk              (core_clk),
        .rst_n            (rst_q),
        .scan_en          (scan_en),
        .insert_decide    (insert_decide),
        .merged_valid     (merged_valid),
        .tag_equal        (tag_equal),
        .merged_ages      (merged_ages),
        .match            (match),
        .fifo_tag         (fifo_tag),
        .fifo_bucket      (fifo_bucket),
        .fifo_pba         (fifo_pba),
        .write_enable     (write_enable),
        .write_merge      (write_merge),
        .write_merge_slot (write_merge_slot),
        .write_way        (write_way),
        .write_bucket     (write_bucket),
        .write_word       (write_word),
        .ev_insert        (ev_insert),
        .ev_evict         (ev_evict)
    );

endmodule
