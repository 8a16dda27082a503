// Wrapper of one 64x64 register file macro holding half of a record queue.
module record_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
);

endmodule
