// Simulation model of the 64x64 1R1W register file macro.
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:63];

// Masked bits are overwritten, not ORed into the old word
always @(posedge wclk)
    if (wen_in)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

// Read data is unknown after a cycle without a read
always @(posedge rclk)
    if (ren_in)
        rdata_out <= memory[raddr_in];
    else
        rdata_out <= {64{1'bx}};

endmodule
