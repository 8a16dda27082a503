// Descriptor launch, result register, reorder buffer, coalescer, record queue and counters of one lane.
module lane_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // descriptor and events of this lane's tile
    input  wire         desc_valid,
    input  wire [63:0]  desc_fp,
    input  wire [47:0]  desc_lba,
    input  wire [1:0]   desc_seq,
    input  wire         frame_error,
    output reg          lane_stop,

    // descriptor hop, first register
    output reg          desc_launch_valid,
    output reg  [63:0]  desc_launch_fp,
    output reg  [1:0]   desc_launch_seq,

    // results for this lane from the four slices
    input  wire [3:0]   res_valid,
    input  wire [7:0]   res_seq,
    input  wire [3:0]   res_hit,
    input  wire [191:0] res_pba,

    // configuration and commands
    input  wire         stop_request,
    input  wire         tables_clear,
    input  wire [15:0]  idle_limit,
    input  wire         flush_pulse,
    input  wire         clear_pulse,

    // record path to the east end
    output wire         record_written,
    input  wire         read_grant,
    output wire         read_valid,
    output wire [127:0] read_data,

    // counter read from the west end
    input  wire [63:0]  slice_counts,
    input  wire [7:0]   read_select,
    output wire [31:0]  read_word
);

reg          reset_q;
reg          flush_q;
reg          clear_q;
wire         result_valid;
wire [1:0]   result_seq;
wire         result_hit;
wire [47:0]  result_pba;
wire         take;
wire         head_ready;
wire [47:0]  head_lba;
wire [63:0]  head_fp;
wire         head_hit;
wire [47:0]  head_pba;
wire         round_trip_valid;
wire [7:0]   round_trip;
wire         two_in_flight;
wire         room;
wire         nearly_full;
wire [127:0] record_data;
wire         desc_launch_clk;

// RESET AND COMMANDS
always @(posedge clk) begin
    reset_q <= ~rst_n;
    flush_q <= flush_pulse;
    clear_q <= clear_pulse;
end

// LANE STOP
always @(posedge clk)
    if (reset_q)
        lane_stop <= 1'b1;
    else
        lane_stop <= stop_request | ~tables_clear | two_in_flight | nearly_full;

// DESCRIPTOR LAUNCH
always @(posedge clk)
    if (reset_q)
        desc_launch_valid <= 1'b0;
    else
        desc_launch_valid <= desc_valid;

clock_gate u_desc_launch_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_launch_clk)
);

always @(posedge desc_launch_clk) begin
    desc_launch_fp <= desc_fp;
    desc_launch_seq <= desc_seq;
end

// RESULT REGISTER
result_port u_result (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_seq      (res_seq),
    .res_hit      (res_hit),
    .res_pba      (res_pba),
    .result_valid (result_valid),
    .result_seq   (result_seq),
    .result_hit   (result_hit),
    .result_pba   (result_pba)
);

// REORDER BUFFER
reorder_buffer u_reorder (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_seq         (desc_seq),
    .desc_fp          (desc_fp),
    .desc_lba         (desc_lba),
    .result_valid     (result_valid),
    .result_seq       (result_seq),
    .result_hit       (result_hit),
    .result_pba       (result_pba),
    .take             (take),
    .head_ready       (head_ready),
    .head_lba         (head_lba),
    .head_fp          (head_fp),
    .head_hit         (head_hit),
    .head_pba         (head_pba),
    .round_trip_valid (round_trip_valid),
    .round_trip       (round_trip),
    .two_in_flight    (two_in_flight)
);

// COALESCER
coalescer u_coalescer (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .idle_limit   (idle_limit),
    .flush        (flush_q),
    .room         (room),
    .head_ready   (head_ready),
    .head_lba     (head_lba),
    .head_fp      (head_fp),
    .head_hit     (head_hit),
    .head_pba     (head_pba),
    .take         (take),
    .record_valid (record_written),
    .record_data  (record_data)
);

// RECORD QUEUE
record_queue u_record_queue (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .record_valid (record_written),
    .record_data  (record_data),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .room         (room),
    .nearly_full  (nearly_full)
);

// COUNTERS
lane_counters u_counters (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .clear             (clear_q),
    .block_event       (desc_valid),
    .hit_event         (result_valid & result_hit),
    .miss_event        (result_valid & ~result_hit),
    .record_event      (record_written),
    .frame_error_event (frame_error),
    .round_trip_valid  (round_trip_valid),
    .round_trip        (round_trip),
    .slice_counts      (slice_counts),
    .read_select       (read_select),
    .read_word         (read_word)
);

endmodule
