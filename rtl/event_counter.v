// Wrapping 32-bit event counter with a registered strobe and a clear.
module event_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        event_in,
    input  wire        clear,
    output reg  [31:0] count
);

reg  event_q;
wire count_clk;

always @(posedge clk)
    if (reset)
        event_q <= 1'b0;
    else
        event_q <= event_in;

clock_gate u_gate (
    .clk         (clk),
    .enable      (event_q | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
);

// Clear wins over an increment in the same cycle
always @(posedge count_clk)
    if (reset | clear)
        count <= 32'd0;
    else
        count <= count + 32'd1;

endmodule
