// Two-flop synchronizer.
module sync_2ff (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg first_stage;

    always @(posedge clk) begin
        first_stage <= d;
        q <= first_stage;
    end

endmodule
