// Decide stage of a slice: merges queued updates over the way words and resolves probes.
module slice_decide #(
    parameter QUEUE_DEPTH = 16
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    // READ LATCH
    input  wire                       probe_read,
    input  wire                       insert_read,
    input  wire [53:0]                probe_tag,
    input  wire [1:0]                 probe_lane,
    input  wire [1:0]                 probe_seq,
    input  wire [53:0]                fifo_tag,
    input  wire                       probe_decide,

    // MERGE SOURCES
    input  wire [4*128-1:0]           ram_words,
    input  wire [4*QUEUE_DEPTH-1:0]   match,
    input  wire [118*QUEUE_DEPTH-1:0] entry_words,

    // TO INSERT STAGE
    output reg  [3:0]                 merged_valid,
    output reg  [3:0]                 tag_equal,
    output wire [4*16-1:0]            merged_ages,

    // RESULT
    output wire                       res_valid,
    output reg  [1:0]                 res_lane,
    output reg  [1:0]                 res_seq,
    output reg                        res_hit,
    output reg  [47:0]                res_pba
);

    // READ STAGE
    wire       read_clk;
    reg [53:0] read_tag;
    reg [1:0]  read_lane;
    reg [1:0]  read_seq;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (probe_read | insert_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_tag <= probe_read ? probe_tag : fifo_tag;
        read_lane <= probe_lane;
        read_seq <= probe_seq;
    end

    // MERGED WAYS
    reg [4*118-1:0] queue_words;
    reg [4*118-1:0] merged_words;
    reg [3:0]       queue_hit;
    integer way;
    integer entry;

    always @* begin
        for (way = 0; way < 4; way = way + 1) begin
            queue_words[118*way +: 118] = 118'd0;
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                queue_words[118*way +: 118] = queue_words[118*way +: 118] | ({118{match[QUEUE_DEPTH*way + entry]}} & entry_words[118*entry +: 118]);
            end
            queue_hit[way] = |match[QUEUE_DEPTH*way +: QUEUE_DEPTH];
            merged_valid[way] = queue_hit[way] | ram_words[128*way + 127];
            merged_words[118*way +: 118] = queue_hit[way] ? queue_words[118*way +: 118] : ram_words[128*way + 9 +: 118];
            tag_equal[way] = merged_valid[way] & (merged_words[118*way + 64 +: 54] == read_tag);
        end
    end

    assign merged_ages = {merged_words[118*3 +: 16], merged_words[118*2 +: 16], merged_words[118*1 +: 16], merged_words[118*0 +: 16]};

    // HIT SELECT
    // Two ways never hold one tag, but the lowest way wins if they did
    wire [47:0] hit_pba = tag_equal[0] ? merged_words[118*0 + 16 +: 48] :
                          tag_equal[1] ? merged_words[118*1 + 16 +: 48] :
                          tag_equal[2] ? merged_words[118*2 + 16 +: 48] :
                                         merged_words[118*3 + 16 +: 48];
    wire        hit = |tag_equal;

    // RESULT REGISTER
    wire result_clk;
    reg  result_valid_q;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (probe_decide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (!rst_n) begin
            res_lane <= 2'd0;
            res_seq <= 2'd0;
            res_hit <= 1'b0;
            res_pba <= 48'd0;
        end else begin
            res_lane <= read_lane;
            res_seq <= read_seq;
            res_hit <= hit;
            res_pba <= hit ? hit_pba : 48'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= probe_decide;
        end
    end

    assign res_valid = result_valid_q & rst_n;

endmodule
