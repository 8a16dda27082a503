// Record queue of one lane in two 64x64 register file macros.
module record_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // write from the coalescer
    input  wire         record_valid,
    input  wire [127:0] record_data,

    // read granted by the record arbiter
    input  wire         read_grant,
    output reg          read_valid,
    output reg  [127:0] read_data,

    output reg          room,                 // at most 61 records held
    output reg          nearly_full           // fewer than 12 entries free
);

reg  [5:0]   tail;
reg  [5:0]   head;
reg  [6:0]   count;
reg          read_enable_q;
reg          read_pending;
wire [6:0]   count_next;
wire [127:0] ram_data;
wire         read_clk;

// GRANT REGISTER
// The grant comes from the arbiter at the east end, so it is registered here
// before it drives the read clock gates. The lane keeps its own read pointer,
// since grants to a lane read its entries in order.
always @(posedge clk)
    if (reset) begin
        read_enable_q <= 1'b0;
        head <= 6'd0;
    end else begin
        read_enable_q <= read_grant;
        if (read_enable_q)
            head <= head + 6'd1;
    end

// MACROS
record_ram u_record_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (record_valid),
    .write_address (tail),
    .write_data    (record_data[63:0]),
    .read_enable   (read_enable_q),
    .read_address  (head),
    .read_data     (ram_data[63:0])
);

record_ram u_record_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (record_valid),
    .write_address (tail),
    .write_data    (record_data[127:64]),
    .read_enable   (read_enable_q),
    .read_address  (head),
    .read_data     (ram_data[127:64])
);

// OCCUPANCY
// A read frees its entry one edge late, which only makes the count cautious.
assign count_next = count + {6'd0, record_valid} - {6'd0, read_pending};

always @(posedge clk)
    if (reset) begin
        tail <= 6'd0;
        count <= 7'd0;
        read_pending <= 1'b0;
        read_valid <= 1'b0;
        room <= 1'b0;
        nearly_full <= 1'b1;
    end else begin
        if (record_valid)
            tail <= tail + 6'd1;
        count <= count_next;
        read_pending <= read_enable_q;
        read_valid <= read_pending;
        room <= (count_next <= 7'd61);
        nearly_full <= (count_next >= 7'd53);
    end

// READ DATA
// Idle lanes hold zero from reset on, so the east end merges the four lanes
// with an OR instead of a multiplexer after the long wires.
clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
);

always @(posedge read_clk)
    read_data <= {128{read_pending & ~reset}} & ram_data;

endmodule
