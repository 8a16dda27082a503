// Decide stage of a slice: merges the queue's view over the channel results and resolves probes.
module slice_decide (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    // READ LATCH
    input  wire              probe_read,
    input  wire              insert_read,
    input  wire [53:0]       read_tag_next,
    input  wire [1:0]        probe_lane,
    input  wire [1:0]        probe_seq,
    input  wire              probe_decide,
    output reg  [53:0]       read_tag,

    // CHANNEL RESULTS
    input  wire [3:0]        way_hit,
    input  wire [3:0]        way_valid,
    input  wire [4*48-1:0]   way_pba,
    input  wire [4*16-1:0]   way_age,

    // QUEUE SELECTION AND BYPASS
    input  wire [3:0]        select_valid,
    input  wire [3:0]        select_tag_equal,
    input  wire [4*64-1:0]   select_words,
    input  wire [3:0]        bypass_select,
    input  wire              bypass_tag_equal,
    input  wire [63:0]       bypass_word,

    // TO INSERT STAGE
    output reg  [3:0]        merged_valid,
    output reg  [3:0]        tag_equal,
    output wire [4*16-1:0]   merged_ages,

    // RESULT
    output wire              res_valid,
    output reg  [1:0]        res_lane,
    output reg  [1:0]        res_seq,
    output reg               res_hit,
    output reg  [47:0]       res_pba
);

    // READ STAGE
    wire      read_clk;
    reg [1:0] read_lane;
    reg [1:0] read_seq;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (probe_read | insert_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_tag <= read_tag_next;
        read_lane <= probe_lane;
        read_seq <= probe_seq;
    end

    // MERGED WAYS
    // The update written at the read edge is newer than the entry selected
    // before that edge, and a selected entry is newer than the macro word.
    reg [4*64-1:0] merged_words;
    integer way;

    always @* begin
        for (way = 0; way < 4; way = way + 1) begin
            if (bypass_select[way]) begin
                merged_valid[way] = 1'b1;
                tag_equal[way] = bypass_tag_equal;
                merged_words[64*way +: 64] = bypass_word;
            end else if (select_valid[way]) begin
                merged_valid[way] = 1'b1;
                tag_equal[way] = select_tag_equal[way];
                merged_words[64*way +: 64] = select_words[64*way +: 64];
            end else begin
                merged_valid[way] = way_valid[way];
                tag_equal[way] = way_hit[way];
                merged_words[64*way +: 64] = {way_pba[48*way +: 48], way_age[16*way +: 16]};
            end
        end
    end

    assign merged_ages = {merged_words[64*3 +: 16], merged_words[64*2 +: 16], merged_words[64*1 +: 16], merged_words[64*0 +: 16]};

    // HIT SELECT
    // Two ways never hold one tag, but the lowest way wins if they did
    wire [47:0] hit_pba = tag_equal[0] ? merged_words[64*0 + 16 +: 48] :
                          tag_equal[1] ? merged_words[64*1 + 16 +: 48] :
                          tag_equal[2] ? merged_words[64*2 + 16 +: 48] :
                                         merged_words[64*3 + 16 +: 48];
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
