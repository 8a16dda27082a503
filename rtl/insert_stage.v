// Insert stages I1 and I2: way choice and the update written into the pending queue.
module insert_stage #(
    parameter QUEUE_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // FROM DECIDE STAGE
    input  wire                     insert_decide,
    input  wire [3:0]               merged_valid,
    input  wire [3:0]               tag_equal,
    input  wire [4*16-1:0]          merged_ages,
    input  wire [4*QUEUE_DEPTH-1:0] match,
    input  wire [53:0]              fifo_tag,
    input  wire [7:0]               fifo_bucket,
    input  wire [47:0]              fifo_pba,

    // QUEUE UPDATE
    output wire                     write_enable,
    output wire                     write_merge,
    output wire [QUEUE_DEPTH-1:0]   write_merge_slot,
    output wire [1:0]               write_way,
    output wire [7:0]               write_bucket,
    output wire [117:0]             write_word,

    // EVENTS
    output reg                      ev_insert,
    output reg                      ev_evict
);

    reg [15:0] insert_count;

    // STAGE I1
    // The age distance is taken in the decide cycle, so I2 only compares.
    wire [4*16-1:0] distances = {insert_count - merged_ages[48 +: 16],
                                 insert_count - merged_ages[32 +: 16],
                                 insert_count - merged_ages[16 +: 16],
                                 insert_count - merged_ages[0 +: 16]};

    wire                     stage_clk;
    reg                      stage_valid;
    reg [3:0]                stage_merged_valid;
    reg [3:0]                stage_tag_equal;
    reg [4*16-1:0]           stage_distances;
    reg [4*QUEUE_DEPTH-1:0]  stage_match;
    reg [53:0]               stage_tag;
    reg [7:0]                stage_bucket;
    reg [47:0]               stage_pba;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (insert_decide),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_merged_valid <= merged_valid;
        stage_tag_equal <= tag_equal;
        stage_distances <= distances;
        stage_match <= match;
        stage_tag <= fifo_tag;
        stage_bucket <= fifo_bucket;
        stage_pba <= fifo_pba;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= insert_decide;
        end
    end

    // STAGE I2 OLDEST WAY
    wire [15:0] distance0 = stage_distances[0 +: 16];
    wire [15:0] distance1 = stage_distances[16 +: 16];
    wire [15:0] distance2 = stage_distances[32 +: 16];
    wire [15:0] distance3 = stage_distances[48 +: 16];

    wire oldest0 = (distance0 >= distance1) & (distance0 >= distance2) & (distance0 >= distance3);
    wire oldest1 = (distance1 > distance0) & (distance1 >= distance2) & (distance1 >= distance3);
    wire oldest2 = (distance2 > distance0) & (distance2 > distance1) & (distance2 >= distance3);

    wire [1:0] oldest_way = oldest0 ? 2'd0 : (oldest1 ? 2'd1 : (oldest2 ? 2'd2 : 2'd3));

    // STAGE I2 WAY CHOICE
    wire [3:0] invalid = ~stage_merged_valid;

    wire [1:0] equal_way = stage_tag_equal[0] ? 2'd0 : (stage_tag_equal[1] ? 2'd1 : (stage_tag_equal[2] ? 2'd2 : 2'd3));
    wire [1:0] invalid_way = invalid[0] ? 2'd0 : (invalid[1] ? 2'd1 : (invalid[2] ? 2'd2 : 2'd3));

    wire [1:0] chosen_way = (|stage_tag_equal) ? equal_way : ((|invalid) ? invalid_way : oldest_way);

    wire evict = stage_merged_valid[chosen_way] & ~stage_tag_equal[chosen_way];

    // QUEUE UPDATE
    assign write_merge_slot = stage_match[QUEUE_DEPTH*chosen_way +: QUEUE_DEPTH];
    assign write_enable = stage_valid;
    assign write_merge = |write_merge_slot;
    assign write_way = chosen_way;
    assign write_bucket = stage_bucket;
    assign write_word = {stage_tag, stage_pba, insert_count};

    // COUNT AND EVENTS
    always @(posedge clk) begin
        if (!rst_n) begin
            insert_count <= 16'd0;
            ev_insert <= 1'b0;
            ev_evict <= 1'b0;
        end else begin
            if (stage_valid) begin
                insert_count <= insert_count + 16'd1;
            end
            ev_insert <= stage_valid;
            ev_evict <= stage_valid & evict;
        end
    end

endmodule
