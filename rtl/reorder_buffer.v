// Four-entry reorder buffer of one lane, indexed by the block sequence.
module reorder_buffer (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // allocation from the lane descriptor
    input  wire        desc_valid,
    input  wire [1:0]  desc_seq,
    input  wire [63:0] desc_fp,
    input  wire [47:0] desc_lba,

    // result from the result crossbar
    input  wire        result_valid,
    input  wire [1:0]  result_seq,
    input  wire        result_hit,
    input  wire [47:0] result_pba,

    // retire to the coalescer
    input  wire        take,
    output wire        head_ready,
    output wire [47:0] head_lba,
    output wire [63:0] head_fp,
    output wire        head_hit,
    output wire [47:0] head_pba,

    output reg         round_trip_valid,
    output reg  [7:0]  round_trip,
    output wire        two_in_flight
);

reg  [3:0]   entry_valid;
reg  [3:0]   entry_done;
wire [3:0]   allocate;
wire [3:0]   resolve;
wire [191:0] entry_lba;
wire [255:0] entry_fp;
wire [31:0]  entry_stamp;
wire [3:0]   entry_hit;
wire [191:0] entry_pba;
reg  [1:0]   head;
reg  [7:0]   timer;

// ENTRIES
genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
        reg  [47:0] lba_q;
        reg  [63:0] fp_q;
        reg  [7:0]  stamp_q;
        reg         hit_q;
        reg  [47:0] pba_q;
        wire        allocate_clk;
        wire        resolve_clk;

        assign allocate[index] = desc_valid & (desc_seq == index);
        assign resolve[index] = result_valid & (result_seq == index);

        clock_gate u_allocate_gate (
            .clk         (clk),
            .enable      (allocate[index]),
            .test_enable (scan_en),
            .gated_clk   (allocate_clk)
        );

        always @(posedge allocate_clk) begin
            lba_q <= desc_lba;
            fp_q <= desc_fp;
            stamp_q <= timer;
        end

        clock_gate u_resolve_gate (
            .clk         (clk),
            .enable      (resolve[index]),
            .test_enable (scan_en),
            .gated_clk   (resolve_clk)
        );

        always @(posedge resolve_clk) begin
            hit_q <= result_hit;
            pba_q <= result_pba;
        end

        assign entry_lba[48 * index +: 48] = lba_q;
        assign entry_fp[64 * index +: 64] = fp_q;
        assign entry_stamp[8 * index +: 8] = stamp_q;
        assign entry_hit[index] = hit_q;
        assign entry_pba[48 * index +: 48] = pba_q;
    end
endgenerate

// ENTRY STATE
always @(posedge clk)
    if (reset) begin
        entry_valid <= 4'd0;
        entry_done <= 4'd0;
        head <= 2'd0;
    end else begin
        entry_valid <= allocate | (entry_valid & ~({3'd0, take} << head));
        entry_done <= resolve | (entry_done & ~allocate);
        if (take)
            head <= head + 2'd1;
    end

// HEAD
assign head_ready = entry_valid[head] & entry_done[head];
assign head_lba = entry_lba[48 * head +: 48];
assign head_fp = entry_fp[64 * head +: 64];
assign head_hit = entry_hit[head];
assign head_pba = entry_pba[48 * head +: 48];

// ROUND TRIP
// The timer difference counts the edges from allocation to the result write.
// Adding 4 counts from the edge that accepted the last beat.
always @(posedge clk)
    if (reset) begin
        timer <= 8'd0;
        round_trip_valid <= 1'b0;
    end else begin
        timer <= timer + 8'd1;
        round_trip_valid <= result_valid;
    end

always @(posedge clk)
    round_trip <= timer - entry_stamp[8 * result_seq +: 8] + 8'd4;

assign two_in_flight = (entry_valid[0] & (entry_valid[1] | entry_valid[2] | entry_valid[3]))
                     | (entry_valid[1] & (entry_valid[2] | entry_valid[3]))
                     | (entry_valid[2] & entry_valid[3]);

endmodule
