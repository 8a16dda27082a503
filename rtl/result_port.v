// Result crossbar register placed above one lane, the second register of the result hop.
module result_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // results for this lane from the four slices
    input  wire [3:0]   res_valid,
    input  wire [7:0]   res_seq,
    input  wire [3:0]   res_hit,
    input  wire [191:0] res_pba,

    output reg          result_valid,
    output reg  [1:0]   result_seq,
    output reg          result_hit,
    output reg  [47:0]  result_pba
);

reg  [1:0]  selected_seq;
reg         selected_hit;
reg  [47:0] selected_pba;
wire        arrival;
wire        result_clk;
integer     slice;

// At most one slice returns a result for this lane in a cycle
always @* begin
    selected_seq = 2'd0;
    selected_hit = 1'b0;
    selected_pba = 48'd0;
    for (slice = 0; slice < 4; slice = slice + 1) begin
        selected_seq = selected_seq | ({2{res_valid[slice]}} & res_seq[2 * slice +: 2]);
        selected_hit = selected_hit | (res_valid[slice] & res_hit[slice]);
        selected_pba = selected_pba | ({48{res_valid[slice]}} & res_pba[48 * slice +: 48]);
    end
end

assign arrival = |res_valid;

always @(posedge clk)
    if (reset)
        result_valid <= 1'b0;
    else
        result_valid <= arrival;

clock_gate u_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
);

always @(posedge result_clk) begin
    result_seq <= selected_seq;
    result_hit <= selected_hit;
    result_pba <= selected_pba;
end

endmodule
