// Pending bucket updates of one slice, held until drained into the way macros.
module pending_queue #(
    parameter QUEUE_DEPTH = 16
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    // READ MATCH
    input  wire                       read_latch,
    input  wire [7:0]                 read_bucket,
    output wire [4*QUEUE_DEPTH-1:0]   match,           // one-hot entry per way
    output wire [118*QUEUE_DEPTH-1:0] entry_words,

    // UPDATE FROM INSERT STAGE
    input  wire                       write_enable,
    input  wire                       write_merge,
    input  wire [QUEUE_DEPTH-1:0]     write_merge_slot,
    input  wire [1:0]                 write_way,
    input  wire [7:0]                 write_bucket,
    input  wire [117:0]               write_word,

    // DRAIN
    input  wire                       drain_write,
    output wire                       head_valid,
    output wire [7:0]                 head_bucket,
    output wire [1:0]                 head_way,
    output wire [117:0]               head_word,
    output reg  [5:0]                 occupancy
);

    localparam [4:0] LAST_SLOT = QUEUE_DEPTH - 1;

    // POINTERS
    // Five-bit slot indices hold every depth up to 32
    reg  [4:0]             head;
    reg  [4:0]             tail;
    reg                    retire_pending;
    reg  [4:0]             retire_slot;
    reg  [QUEUE_DEPTH-1:0] entry_valid;

    wire [4:0] head_next = (head == LAST_SLOT) ? 5'd0 : head + 5'd1;
    wire [4:0] tail_next = (tail == LAST_SLOT) ? 5'd0 : tail + 5'd1;
    wire       allocate  = write_enable & ~write_merge;

    // SLOT DECODE
    reg [QUEUE_DEPTH-1:0] head_onehot;
    reg [QUEUE_DEPTH-1:0] tail_onehot;
    reg [QUEUE_DEPTH-1:0] retire_onehot;
    integer slot;

    always @* begin
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
            head_onehot[slot] = (head == slot[4:0]);
            tail_onehot[slot] = (tail == slot[4:0]);
            retire_onehot[slot] = retire_pending & (retire_slot == slot[4:0]);
        end
    end

    wire [QUEUE_DEPTH-1:0] write_slot = write_enable ? (write_merge ? write_merge_slot : tail_onehot) : {QUEUE_DEPTH{1'b0}};
    wire [QUEUE_DEPTH-1:0] allocate_onehot = allocate ? tail_onehot : {QUEUE_DEPTH{1'b0}};

    // ENTRY STORAGE
    wire [8*QUEUE_DEPTH-1:0] entry_buckets;
    wire [2*QUEUE_DEPTH-1:0] entry_ways;

    genvar index;
    generate
        for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin : gen_entry
            wire        entry_clk;
            reg [117:0] word;
            reg [7:0]   bucket;
            reg [1:0]   way;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_slot[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= write_word;
                bucket <= write_bucket;
                way <= write_way;
            end

            assign entry_words[118*index +: 118] = word;
            assign entry_buckets[8*index +: 8] = bucket;
            assign entry_ways[2*index +: 2] = way;
        end
    endgenerate

    // VALID BITS AND POINTERS
    // An entry stays valid, and counts against queue room, one edge after its
    // drain write is latched. The head has already moved on at the drain edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {QUEUE_DEPTH{1'b0}};
            head <= 5'd0;
            tail <= 5'd0;
            retire_pending <= 1'b0;
            retire_slot <= 5'd0;
            occupancy <= 6'd0;
        end else begin
            entry_valid <= (entry_valid & ~retire_onehot) | allocate_onehot;
            retire_pending <= drain_write;
            if (drain_write) begin
                head <= head_next;
                retire_slot <= head;
            end
            if (allocate) begin
                tail <= tail_next;
            end
            occupancy <= occupancy + {5'd0, allocate} - {5'd0, retire_pending};
        end
    end

    // HEAD ENTRY
    assign head_valid = |(entry_valid & head_onehot);
    assign head_bucket = entry_buckets[8*head +: 8];
    assign head_way = entry_ways[2*head +: 2];
    assign head_word = entry_words[118*head +: 118];

    // MATCH VECTORS
    // An entry that retires at the read edge is left out, because the way macro
    // already holds it and an insert must not merge into a freed slot.
    reg [4*QUEUE_DEPTH-1:0] match_next;
    integer entry;

    always @* begin
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            match_next[0*QUEUE_DEPTH + entry] = read_latch & entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd0);
            match_next[1*QUEUE_DEPTH + entry] = read_latch & entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd1);
            match_next[2*QUEUE_DEPTH + entry] = read_latch & entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd2);
            match_next[3*QUEUE_DEPTH + entry] = read_latch & entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd3);
        end
    end

    reg [4*QUEUE_DEPTH-1:0] match_q;
    reg                     fresh_q;
    reg [1:0]               fresh_way_q;
    reg [4:0]               fresh_slot_q;

    // An entry allocated at the read edge is missing from match_q, so its
    // bucket compare is registered with it and added in the decide cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            match_q <= {4*QUEUE_DEPTH{1'b0}};
            fresh_q <= 1'b0;
        end else begin
            match_q <= match_next;
            fresh_q <= read_latch & allocate & (write_bucket == read_bucket);
        end
        fresh_way_q <= write_way;
        fresh_slot_q <= tail;
    end

    // CORRECTED MATCH
    reg [4*QUEUE_DEPTH-1:0] fresh_match;
    integer position;

    always @* begin
        for (position = 0; position < QUEUE_DEPTH; position = position + 1) begin
            fresh_match[0*QUEUE_DEPTH + position] = fresh_q & (fresh_way_q == 2'd0) & (fresh_slot_q == position[4:0]);
            fresh_match[1*QUEUE_DEPTH + position] = fresh_q & (fresh_way_q == 2'd1) & (fresh_slot_q == position[4:0]);
            fresh_match[2*QUEUE_DEPTH + position] = fresh_q & (fresh_way_q == 2'd2) & (fresh_slot_q == position[4:0]);
            fresh_match[3*QUEUE_DEPTH + position] = fresh_q & (fresh_way_q == 2'd3) & (fresh_slot_q == position[4:0]);
        end
    end

    assign match = match_q | fresh_match;

endmodule
