// Lane ingest: beat register, block framing and the ready flop.
module lane_ingest (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear_done,
    input  wire         lane_stop,

    // LANE
    input  wire [255:0] in_tdata,
    input  wire [47:0]  in_tuser,
    input  wire         in_tvalid,
    input  wire         in_tlast,
    output wire         in_tready,

    // BEAT REGISTER
    output reg          beat_valid,
    output reg          beat_first,
    output reg          beat_last,          // last beat of a good block
    output reg  [255:0] beat_data,
    output reg  [47:0]  beat_lba,
    output reg          frame_error
);

    reg       ready_q;
    reg       lane_stop_q;
    reg [3:0] beat_count;
    reg       discarding;

    wire accept = in_tvalid & in_tready;
    wire keep = accept & ~discarding;
    wire final_beat = (beat_count == 4'd15);

    // FRAMING
    reg [3:0] count_next;
    reg       discarding_next;

    always @* begin
        count_next = beat_count;
        discarding_next = discarding;
        if (accept) begin
            if (discarding) begin
                discarding_next = ~in_tlast;
            end else if (in_tlast) begin
                count_next = 4'd0;
            end else if (final_beat) begin
                count_next = 4'd0;
                discarding_next = 1'b1;
            end else begin
                count_next = beat_count + 4'd1;
            end
        end
    end

    wire boundary_next = (count_next == 4'd0) & ~discarding_next;

    // The lane is held only between blocks, so a started block always completes
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            lane_stop_q <= 1'b0;
            beat_count <= 4'd0;
            discarding <= 1'b0;
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            ready_q <= clear_done & ~(lane_stop_q & boundary_next);
            lane_stop_q <= lane_stop;
            beat_count <= count_next;
            discarding <= discarding_next;
            beat_valid <= keep;
            beat_first <= keep & (beat_count == 4'd0);
            beat_last <= keep & in_tlast & final_beat;
            frame_error <= keep & (in_tlast ^ final_beat);
        end
    end

    assign in_tready = ready_q & rst_n;

    // BEAT DATA
    wire data_clk;
    wire lba_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (keep),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    clock_gate u_lba_gate (
        .clk         (clk),
        .enable      (keep & (beat_count == 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (lba_clk)
    );

    always @(posedge data_clk) begin
        beat_data <= in_tdata;
    end

    always @(posedge lba_clk) begin
        beat_lba <= in_tuser;
    end

endmodule
