// Fingerprint unit: CRC fold of each block and the descriptor register.
module fingerprint_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // BEAT REGISTER
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [255:0] beat_data,
    input  wire [47:0]  beat_lba,

    // DESCRIPTOR
    output wire         desc_valid,
    output reg  [63:0]  desc_fp,
    output reg  [47:0]  desc_lba,
    output reg  [1:0]   desc_seq
);

    // DATA TERM
    wire [63:0] term;
    wire        term_clk;
    wire        lba_clk;
    reg  [63:0] term_q;
    reg         term_valid;
    reg         term_first;
    reg         term_last;
    reg  [47:0] block_lba;

    crc_data_term u_data_term (
        .data (beat_data),
        .term (term)
    );

    clock_gate u_term_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge term_clk) begin
        term_q <= term;
    end

    // The next block may load beat_lba one edge after the last beat, so the
    // block's LBA moves on with its last beat.
    clock_gate u_lba_gate (
        .clk         (clk),
        .enable      (beat_last),
        .test_enable (scan_en),
        .gated_clk   (lba_clk)
    );

    always @(posedge lba_clk) begin
        block_lba <= beat_lba;
    end

    // STATE FOLD
    wire [63:0] folded;
    wire        state_clk;
    reg  [63:0] state;
    reg         state_done;

    crc_state_fold u_state_fold (
        .state  (state),
        .folded (folded)
    );

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        state <= (term_first ? 64'd0 : folded) ^ term_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            state_done <= 1'b0;
        end else begin
            term_valid <= beat_valid;
            term_first <= beat_first;
            term_last <= beat_last;
            state_done <= term_valid & term_last;
        end
    end

    // DESCRIPTOR REGISTER
    wire       desc_clk;
    reg        desc_valid_q;
    reg  [1:0] next_seq;

    clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (state_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always @(posedge desc_clk) begin
        if (!rst_n) begin
            desc_fp <= 64'd0;
            desc_lba <= 48'd0;
            desc_seq <= 2'd0;
        end else begin
            desc_fp <= state;
            desc_lba <= block_lba;
            desc_seq <= next_seq;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid_q <= 1'b0;
            next_seq <= 2'd0;
        end else begin
            desc_valid_q <= state_done;
            if (state_done) begin
                next_seq <= next_seq + 2'd1;
            end
        end
    end

    assign desc_valid = desc_valid_q & rst_n;

endmodule
