// Per-lane event counters, the probe round-trip maximum and the counter read of one column.
module lane_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         block_event,
    input  wire         hit_event,
    input  wire         miss_event,
    input  wire         record_event,
    input  wire         frame_error_event,
    input  wire         round_trip_valid,
    input  wire [7:0]   round_trip,

    // counter read, one word of this column
    input  wire [63:0]  slice_counts,        // slice of the same column
    input  wire [7:0]   read_select,         // one-hot, lane registers 0 to 5, slice registers 6 and 7
    output reg  [31:0]  read_word
);

wire [31:0]  blocks;
wire [31:0]  hits;
wire [31:0]  misses;
wire [31:0]  records;
wire [31:0]  frame_errors;
reg  [7:0]   round_trip_max;
reg  [7:0]   read_select_q;
wire [255:0] words;                      // register order: lane 0 to 5, slice 0 and 1
reg  [31:0]  selected;
integer      index;

event_counter u_blocks (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .event_in (block_event),
    .clear    (clear),
    .count    (blocks)
);

event_counter u_hits (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .event_in (hit_event),
    .clear    (clear),
    .count    (hits)
);

event_counter u_misses (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .event_in (miss_event),
    .clear    (clear),
    .count    (misses)
);

event_counter u_records (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .event_in (record_event),
    .clear    (clear),
    .count    (records)
);

event_counter u_frame_errors (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .event_in (frame_error_event),
    .clear    (clear),
    .count    (frame_errors)
);

// ROUND-TRIP MAXIMUM
always @(posedge clk)
    if (reset | clear)
        round_trip_max <= 8'd0;
    else if (round_trip_valid && round_trip > round_trip_max)
        round_trip_max <= round_trip;

// COUNTER READ
// The select comes from the register block at the west end and the word goes
// back there, so both are registered in the column and the pick stays local.
// Every bit of the word is taken at one edge, which keeps a read from tearing.
assign words = {slice_counts, {24'd0, round_trip_max}, frame_errors, records, misses, hits, blocks};

always @* begin
    selected = 32'd0;
    for (index = 0; index < 8; index = index + 1)
        selected = selected | ({32{read_select_q[index]}} & words[32 * index +: 32]);
end

always @(posedge clk) begin
    read_select_q <= read_select;
    read_word <= selected;
end

endmodule
