// Probe slots, round-robin arbiter, result launch and insert hop placed above one slice.
module slice_port #(
    parameter [1:0] SLICE = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // descriptor launch registers of all four lanes
    input  wire [3:0]   desc_valid,
    input  wire [255:0] desc_fp,
    input  wire [7:0]   desc_seq,

    // probe to the tile
    output reg          probe_valid,
    output reg  [61:0]  probe_fp,
    output reg  [1:0]   probe_lane,
    output reg  [1:0]   probe_seq,
    output wire         probe_soon,

    // result of the tile below
    input  wire         res_valid,
    input  wire [1:0]   res_lane,
    input  wire [1:0]   res_seq,
    input  wire         res_hit,
    input  wire [47:0]  res_pba,

    // result hop, first register
    output reg  [3:0]   result_launch_valid,   // one bit for each lane
    output reg  [1:0]   result_launch_seq,
    output reg          result_launch_hit,
    output reg  [47:0]  result_launch_pba,

    // insert from the router
    input  wire         route_valid,
    input  wire [61:0]  route_fp,
    input  wire [47:0]  route_pba,

    // insert to the tile
    output reg          ins_valid,
    output reg  [61:0]  ins_fp,
    output reg  [47:0]  ins_pba,

    // slice events
    input  wire         insert_event,
    input  wire         evict_event,
    input  wire         counter_clear,
    output wire [63:0]  counts
);

reg         reset_q;
reg         clear_q;
reg  [3:0]  slot_valid;
wire [3:0]  slot_write;
wire [247:0] slot_fp;                        // four slots of fp[61:0]
wire [7:0]  slot_seq;
reg  [1:0]  priority_lane;
reg  [1:0]  grant_lane;
reg  [1:0]  candidate;
reg         grant_found;
wire        grant;
wire        probe_clk;
wire        result_launch_clk;
wire        hop_clk;
wire [31:0] inserts;
wire [31:0] evictions;
integer     step;

always @(posedge clk) begin
    reset_q <= ~rst_n;
    clear_q <= counter_clear;
end

// SLOTS
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_slot
        reg  [61:0] fp_q;
        reg  [1:0]  seq_q;
        wire        slot_clk;

        assign slot_write[lane] = desc_valid[lane] & (desc_fp[64 * lane + 62 +: 2] == SLICE);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[lane]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
            fp_q <= desc_fp[64 * lane +: 62];
            seq_q <= desc_seq[2 * lane +: 2];
        end

        assign slot_fp[62 * lane +: 62] = fp_q;
        assign slot_seq[2 * lane +: 2] = seq_q;
    end
endgenerate

// ROUND-ROBIN ARBITER
always @* begin
    grant_lane = priority_lane;
    grant_found = 1'b0;
    candidate = priority_lane;
    for (step = 0; step < 4; step = step + 1) begin
        if (!grant_found && slot_valid[candidate]) begin
            grant_lane = candidate;
            grant_found = 1'b1;
        end
        candidate = candidate + 2'd1;
    end
end

assign grant = |slot_valid;

// A new descriptor never meets an occupied slot, so set wins without a check
always @(posedge clk)
    if (reset_q) begin
        slot_valid <= 4'd0;
        priority_lane <= 2'd0;
    end else begin
        slot_valid <= slot_write | (slot_valid & ~({3'd0, grant} << grant_lane));
        if (grant)
            priority_lane <= grant_lane + 2'd1;
    end

// The tile's arbiter reads probe_soon as a probe_valid one cycle ahead, so no
// register may be added between the slots and the probe register.
assign probe_soon = |slot_valid;

// PROBE REGISTER
always @(posedge clk)
    if (reset_q)
        probe_valid <= 1'b0;
    else
        probe_valid <= grant;

clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
);

always @(posedge probe_clk) begin
    probe_fp <= slot_fp[62 * grant_lane +: 62];
    probe_lane <= grant_lane;
    probe_seq <= slot_seq[2 * grant_lane +: 2];
end

// RESULT LAUNCH
// The lane is decoded beside the tile, so that the result register above the
// lane takes its valid bit straight from a flop at the end of the long wire.
always @(posedge clk)
    if (reset_q)
        result_launch_valid <= 4'd0;
    else
        result_launch_valid <= {4{res_valid}} & (4'd1 << res_lane);

clock_gate u_result_launch_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_launch_clk)
);

always @(posedge result_launch_clk) begin
    result_launch_seq <= res_seq;
    result_launch_hit <= res_hit;
    result_launch_pba <= res_pba;
end

// INSERT HOP
always @(posedge clk)
    if (reset_q)
        ins_valid <= 1'b0;
    else
        ins_valid <= route_valid;

clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (route_valid),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
);

always @(posedge hop_clk) begin
    ins_fp <= route_fp;
    ins_pba <= route_pba;
end

// SLICE COUNTERS
event_counter u_inserts (
    .clk      (clk),
    .reset    (reset_q),
    .scan_en  (scan_en),
    .event_in (insert_event),
    .clear    (clear_q),
    .count    (inserts)
);

event_counter u_evictions (
    .clk      (clk),
    .reset    (reset_q),
    .scan_en  (scan_en),
    .event_in (evict_event),
    .clear    (clear_q),
    .count    (evictions)
);

assign counts = {evictions, inserts};

endmodule
