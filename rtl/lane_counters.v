// Per-lane event counters and the probe round-trip maximum.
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
    output wire [191:0] counts
);

wire [31:0] blocks;
wire [31:0] hits;
wire [31:0] misses;
wire [31:0] records;
wire [31:0] frame_errors;
reg  [7:0]  round_trip_max;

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

// Register order: blocks, hits, misses, records, frame errors, round trip
assign counts = {{24'd0, round_trip_max}, frame_errors, records, misses, hits, blocks};

endmodule
