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
    input  wire [53:0]                read_tag_next,
    output wire [4*QUEUE_DEPTH-1:0]   match,           // one-hot entry per way

    // SELECTION FOR THE DECIDE CYCLE
    output wire [3:0]                 select_valid,
    output wire [3:0]                 select_tag_equal,
    output wire [4*64-1:0]            select_words,    // PBA and age per way
    output wire [3:0]                 bypass_select,
    output wire                       bypass_tag_equal,
    output wire [63:0]                bypass_word,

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
    wire [118*QUEUE_DEPTH-1:0] entry_words;
    wire [8*QUEUE_DEPTH-1:0]   entry_buckets;
    wire [2*QUEUE_DEPTH-1:0]   entry_ways;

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
    reg [4*QUEUE_DEPTH-1:0] entry_match;
    integer entry;

    always @* begin
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            entry_match[0*QUEUE_DEPTH + entry] = entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd0);
            entry_match[1*QUEUE_DEPTH + entry] = entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd1);
            entry_match[2*QUEUE_DEPTH + entry] = entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd2);
            entry_match[3*QUEUE_DEPTH + entry] = entry_valid[entry] & ~retire_onehot[entry] & (entry_buckets[8*entry +: 8] == read_bucket) & (entry_ways[2*entry +: 2] == 2'd3);
        end
    end

    wire [4*QUEUE_DEPTH-1:0] match_next = read_latch ? entry_match : {4*QUEUE_DEPTH{1'b0}};

    // QUEUE SELECTION
    // Queue tags are compared in the read cycle, since the read's tag leaves the
    // probe register or the FIFO head early in it, so one bit a way is registered.
    // The selection leaves out read_latch, which waits for probe_soon, and the
    // clock enable of its registers carries it instead.
    reg [QUEUE_DEPTH-1:0] tag_match;
    reg [3:0]             select_tag_equal_next;
    reg [4*64-1:0]        select_words_next;
    integer select_way;
    integer select_entry;

    always @* begin
        for (select_entry = 0; select_entry < QUEUE_DEPTH; select_entry = select_entry + 1) begin
            tag_match[select_entry] = (entry_words[118*select_entry + 64 +: 54] == read_tag_next);
        end
        for (select_way = 0; select_way < 4; select_way = select_way + 1) begin
            select_tag_equal_next[select_way] = |(entry_match[QUEUE_DEPTH*select_way +: QUEUE_DEPTH] & tag_match);
            select_words_next[64*select_way +: 64] = 64'd0;
            for (select_entry = 0; select_entry < QUEUE_DEPTH; select_entry = select_entry + 1) begin
                select_words_next[64*select_way +: 64] = select_words_next[64*select_way +: 64] | ({64{entry_match[QUEUE_DEPTH*select_way + select_entry]}} & entry_words[118*select_entry +: 64]);
            end
        end
    end

    // READ EDGE REGISTERS
    // The update written at the read edge is missing from the selection, so it
    // is registered beside it as a bypass. An allocated entry is also missing
    // from match_q, which the insert stage needs for its merge slot.
    wire bypass_next = read_latch & write_enable & (write_bucket == read_bucket);

    reg [4*QUEUE_DEPTH-1:0] match_q;
    reg                     bypass_q;
    reg                     fresh_q;
    reg [1:0]               fresh_way_q;
    reg [4:0]               fresh_slot_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            match_q <= {4*QUEUE_DEPTH{1'b0}};
            bypass_q <= 1'b0;
            fresh_q <= 1'b0;
        end else begin
            match_q <= match_next;
            bypass_q <= bypass_next;
            fresh_q <= bypass_next & ~write_merge;
        end
        fresh_way_q <= write_way;
        fresh_slot_q <= tail;
    end

    wire           select_clk;
    reg [3:0]      select_tag_equal_q;
    reg [4*64-1:0] select_words_q;
    reg            bypass_tag_equal_q;
    reg [63:0]     bypass_word_q;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (read_latch),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        select_tag_equal_q <= select_tag_equal_next;
        select_words_q <= select_words_next;
        bypass_tag_equal_q <= (write_word[117:64] == read_tag_next);
        bypass_word_q <= write_word[63:0];
    end

    // DECIDE CYCLE VIEW
    reg [3:0] selected;
    reg [3:0] bypass_onehot;
    integer view_way;

    always @* begin
        for (view_way = 0; view_way < 4; view_way = view_way + 1) begin
            selected[view_way] = |match_q[QUEUE_DEPTH*view_way +: QUEUE_DEPTH];
            bypass_onehot[view_way] = bypass_q & (fresh_way_q == view_way[1:0]);
        end
    end

    assign select_valid = selected;
    assign bypass_select = bypass_onehot;
    assign select_tag_equal = select_tag_equal_q;
    assign select_words = select_words_q;
    assign bypass_tag_equal = bypass_tag_equal_q;
    assign bypass_word = bypass_word_q;

    // MATCH FOR THE INSERT STAGE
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
