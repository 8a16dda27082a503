// One way of a slice table, held in a 256x128 single-port macro.
module way_ram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    // The macro's Liberty charges its access energy on every clock edge, with or
    // without chip enable, so the clock runs only in cycles with an access.
    wire ram_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
