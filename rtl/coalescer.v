// Extent coalescer of one lane, writing extent and new-block records.
module coalescer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [15:0]  idle_limit,
    input  wire         flush,
    input  wire         room,                 // record queue takes two more

    // head of the reorder buffer
    input  wire         head_ready,
    input  wire [47:0]  head_lba,
    input  wire [63:0]  head_fp,
    input  wire         head_hit,
    input  wire [47:0]  head_pba,
    output wire         take,

    output reg          record_valid,
    output reg  [127:0] record_data
);

reg  [15:0]  idle_limit_q;
reg  [15:0]  idle_count;
reg          flush_pending;

reg          extent_open;
reg  [47:0]  extent_lba;
reg  [47:0]  extent_pba;
reg  [7:0]   extent_count;
reg  [47:0]  next_lba;                    // extent_lba + extent_count
reg  [47:0]  next_pba;                    // extent_pba + extent_count
wire         extent_clk;

wire         idle_expired;
wire         flush_now;
wire         idle_close;
wire         block_now;
wire         contiguous;
wire         extend;
wire         restart;
wire         miss_close;
wire         miss_record;
wire         close;
wire         record_write;
wire         record_clk;

// CONFIGURATION
always @(posedge clk)
    idle_limit_q <= idle_limit;

// DECISION
// A pending flush goes ahead of the blocks that retire after it. An expired
// idle time closes the extent alone only without a block at the head, since a
// block in that cycle finds the extent not contiguous and closes it itself.
assign idle_expired = (idle_limit_q != 16'd0) & (idle_count >= idle_limit_q);
assign flush_now = room & flush_pending;
assign idle_close = room & ~flush_pending & extent_open & idle_expired & ~head_ready;
assign block_now = room & ~flush_pending & head_ready;

assign contiguous = extent_open
                  & ~idle_expired
                  & (head_lba == next_lba)
                  & (head_pba == next_pba)
                  & (extent_count != 8'd255);
assign extend = block_now & head_hit & contiguous;
assign restart = block_now & head_hit & ~contiguous;
assign miss_close = block_now & ~head_hit & extent_open;
assign miss_record = block_now & ~head_hit & ~extent_open;

assign close = (restart & extent_open) | miss_close | (flush_now & extent_open) | idle_close;
assign record_write = close | miss_record;

// A miss behind an open extent stays at the head for a second cycle: the
// first writes the extent record, the second the new-block record.
assign take = extend | restart | miss_record;

always @(posedge clk)
    if (reset) begin
        flush_pending <= 1'b0;
        idle_count <= 16'd0;
    end else begin
        flush_pending <= flush | (flush_pending & ~flush_now);
        if (take)
            idle_count <= 16'd0;
        else if (idle_count != 16'hffff)
            idle_count <= idle_count + 16'd1;
    end

// OPEN EXTENT
always @(posedge clk)
    if (reset)
        extent_open <= 1'b0;
    else if (restart)
        extent_open <= 1'b1;
    else if (close)
        extent_open <= 1'b0;

clock_gate u_extent_gate (
    .clk         (clk),
    .enable      (extend | restart),
    .test_enable (scan_en),
    .gated_clk   (extent_clk)
);

always @(posedge extent_clk) begin
    if (restart) begin
        extent_lba <= head_lba;
        extent_pba <= head_pba;
        extent_count <= 8'd1;
    end else begin
        extent_count <= extent_count + 8'd1;
    end
    next_lba <= (restart ? head_lba : next_lba) + 48'd1;
    next_pba <= (restart ? head_pba : next_pba) + 48'd1;
end

// RECORD REGISTER
always @(posedge clk)
    if (reset)
        record_valid <= 1'b0;
    else
        record_valid <= record_write;

clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_write),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
);

always @(posedge record_clk)
    if (close)
        record_data <= {2'b01, 22'd0, extent_count, extent_pba, extent_lba};
    else
        record_data <= {2'b10, 14'd0, head_fp, head_lba};

endmodule
