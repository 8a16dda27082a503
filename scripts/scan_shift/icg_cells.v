// Behavioural models of the ASAP7 integrated clock gates.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Latch open while the clock is low
    always @*
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule

module ICGx1_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule
