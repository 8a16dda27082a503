// East output FIFO and output register of the metadata engine record port.
module md_rec_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // read data of the four lanes, zero when idle
    input  wire [3:0]   read_valid,
    input  wire [511:0] read_data,

    output wire         md_rec_valid,
    input  wire         md_rec_ready,
    output reg  [1:0]   md_rec_lane,
    output reg  [127:0] md_rec_data,

    output wire         pop
);

reg          reset_q;
reg          output_valid;
reg  [2:0]   count;
reg  [1:0]   write_slot;
reg  [1:0]   read_slot;
reg  [3:0]   read_valid_q;
reg  [127:0] read_data_q;                // four lanes merged
wire         capture;
wire [1:0]   capture_lane;
wire [519:0] slot_data;                  // four slots of {lane, record}
wire         load;
wire         output_clk;

always @(posedge clk)
    reset_q <= ~rst_n;

// CAPTURE FROM LANES
// Read data come from as far as lane 0, so they are registered here before
// they reach the slot clock gates. Idle lanes hold zero and an OR merges them.
always @(posedge clk)
    if (reset_q)
        read_valid_q <= 4'd0;
    else
        read_valid_q <= read_valid;

always @(posedge clk)
    read_data_q <= read_data[127:0] | read_data[255:128] | read_data[383:256] | read_data[511:384];

assign capture = |read_valid_q;
assign capture_lane = {read_valid_q[3] | read_valid_q[2], read_valid_q[3] | read_valid_q[1]};

genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_slot
        reg  [129:0] data_q;
        wire         slot_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (capture & (write_slot == index)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
            data_q <= {capture_lane, read_data_q};

        assign slot_data[130 * index +: 130] = data_q;
    end
endgenerate

// OUTPUT REGISTER
// md_rec_ready goes straight to the load enable and the FIFO pop. It is the
// only port input that reaches logic before a flop.
assign load = ~output_valid | md_rec_ready;
assign pop = load & (count != 3'd0);

always @(posedge clk)
    if (reset_q) begin
        count <= 3'd0;
        write_slot <= 2'd0;
        read_slot <= 2'd0;
        output_valid <= 1'b0;
    end else begin
        count <= count + {2'd0, capture} - {2'd0, pop};
        if (capture)
            write_slot <= write_slot + 2'd1;
        if (pop)
            read_slot <= read_slot + 2'd1;
        if (load)
            output_valid <= (count != 3'd0);
    end

clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
);

always @(posedge output_clk)
    {md_rec_lane, md_rec_data} <= slot_data[130 * read_slot +: 130];

assign md_rec_valid = output_valid & ~reset_q;

endmodule
