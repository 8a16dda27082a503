// Reset synchronizers for both clock domains and the core reset pipeline stage.
module reset_pipe (
    input  wire core_clk,
    input  wire reg_clk,
    input  wire core_rst_n,
    input  wire reg_rst_n,
    input  wire test_mode,
    output reg  core_rst_pipe_n,
    output wire reg_rst_sync_n
);

wire core_rst_sync_n;

reset_sync u_core_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
);

reset_sync u_reg_sync (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
);

// Every core reset register (tile rst_q and the top's own) sits one stage
// behind this one, so the top and the tiles leave reset on the same edge.
always @(posedge core_clk)
    core_rst_pipe_n <= core_rst_sync_n;

endmodule
