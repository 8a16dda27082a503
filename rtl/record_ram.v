// Wrapper of one 64x64 register file macro holding half of a record queue.
module record_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

wire read_clk;
wire write_clk;

// CLOCKS ON ACCESS
// The macro draws its energy on every clock edge, so each clock pin runs only
// in cycles that use it. Read data then hold between reads, and they are used
// only in the cycle after a read.
clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
);

clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
);

// MACRO
fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
);

endmodule
