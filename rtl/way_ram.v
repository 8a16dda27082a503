// One way of a slice table, held in a 256x128 single-port macro.
module way_ram (
    input  wire         clk,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
