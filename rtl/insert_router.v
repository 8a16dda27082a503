// Insert router at the east end, steering each insert to its slice.
module insert_router (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // head of the insert skid buffer
    input  wire        head_valid,
    input  wire [63:0] head_fp,
    input  wire [47:0] head_pba,
    output wire        pop,

    input  wire [3:0]  ins_ready,

    output reg  [3:0]  route_valid,
    output reg  [61:0] route_fp,
    output reg  [47:0] route_pba
);

reg        reset_q;
reg  [3:0] ready_q;
wire [1:0] slice;
wire       route_clk;

// Tile ready flags are copied here first, so the decision uses local flops only
always @(posedge clk) begin
    reset_q <= ~rst_n;
    ready_q <= ins_ready;
end

// HEAD OF LINE
assign slice = head_fp[63:62];
assign pop = head_valid & ready_q[slice];

always @(posedge clk)
    if (reset_q)
        route_valid <= 4'd0;
    else
        route_valid <= {pop & (slice == 2'd3), pop & (slice == 2'd2), pop & (slice == 2'd1), pop & (slice == 2'd0)};

clock_gate u_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
);

always @(posedge route_clk) begin
    route_fp <= head_fp[61:0];
    route_pba <= head_pba;
end

endmodule
