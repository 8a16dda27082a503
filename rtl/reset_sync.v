// Reset synchronizer, bypassed in test mode.
module reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire synced_rst_n;

    // Assertion is synchronized too, because no flop has an asynchronous reset
    sync_2ff u_sync (
        .clk (clk),
        .d   (raw_rst_n),
        .q   (synced_rst_n)
    );

    assign rst_n = test_mode ? raw_rst_n : synced_rst_n;

endmodule
