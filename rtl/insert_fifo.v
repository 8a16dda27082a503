// Eight-entry buffer for inserts arriving from the metadata engine.
module insert_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         ins_valid,
    input  wire [61:0]  ins_fp,
    input  wire [47:0]  ins_pba,
    output wire         ins_ready,

    input  wire         pop,
    output wire         head_valid,
    output wire [53:0]  head_tag,
    output wire [7:0]   head_bucket,
    output wire [47:0]  head_pba
);

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg       ready_q;

    // A push into a full buffer is dropped. The ready rule keeps this from happening.
    wire       push = ins_valid & (count != 4'd8);
    wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

    // ENTRIES
    wire [110*8-1:0] entry_words;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_entry
            wire        entry_clk;
            reg [109:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {ins_fp, ins_pba};
            end

            assign entry_words[110*index +: 110] = word;
        end
    endgenerate

    // POINTERS AND READY
    // Ready means five or more free entries, which covers the inserts that the
    // router can still send after it sees ready fall.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            ready_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            ready_q <= (count_next <= 4'd3);
        end
    end

    assign ins_ready = ready_q & rst_n;

    // HEAD
    wire [109:0] head_word = entry_words[110*read_pointer +: 110];

    assign head_valid = (count != 4'd0);
    assign head_tag = head_word[109:56];
    assign head_bucket = head_word[55:48];
    assign head_pba = head_word[47:0];

endmodule
