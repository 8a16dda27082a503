// Two-entry skid buffer behind the metadata engine insert port.
module md_ins_skid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tables_clear,

    input  wire         md_ins_valid,
    output wire         md_ins_ready,
    input  wire [63:0]  md_ins_fp,
    input  wire [47:0]  md_ins_pba,

    output wire         head_valid,
    output wire [63:0]  head_fp,
    output wire [47:0]  head_pba,
    input  wire         pop
);

reg          reset_q;
reg          clear_q;                    // every slice has cleared its table
reg          ready_q;
reg  [1:0]   count;
reg          write_slot;
reg          read_slot;
wire         accept;
wire [1:0]   count_next;
wire [223:0] slot_data;                  // two slots of {fp, pba}

always @(posedge clk)
    reset_q <= ~rst_n;

// The tables_clear copy crosses the die from the tiles, so it is registered
// here before it gates the ready flop.
always @(posedge clk)
    if (reset_q)
        clear_q <= 1'b0;
    else
        clear_q <= tables_clear;

assign md_ins_ready = ready_q & ~reset_q;
assign accept = md_ins_valid & md_ins_ready;

// SLOTS
// The port pins feed the slot flops directly, and only the clock gate
// enable depends on md_ins_valid.
genvar index;
generate
    for (index = 0; index < 2; index = index + 1) begin : g_slot
        reg  [111:0] data_q;
        wire         slot_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (accept & (write_slot == index)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
            data_q <= {md_ins_fp, md_ins_pba};

        assign slot_data[112 * index +: 112] = data_q;
    end
endgenerate

// POINTERS
// Ready stays high only while a slot is still free after a further
// transfer, because the port sees ready one cycle late.
assign count_next = count + {1'b0, accept} - {1'b0, pop};

always @(posedge clk)
    if (reset_q) begin
        count <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        ready_q <= 1'b0;
    end else begin
        count <= count_next;
        if (accept)
            write_slot <= ~write_slot;
        if (pop)
            read_slot <= ~read_slot;
        ready_q <= clear_q & (count_next <= 2'd1);
    end

assign head_valid = (count != 2'd0);
assign head_fp = slot_data[112 * read_slot + 48 +: 64];
assign head_pba = slot_data[112 * read_slot +: 48];

endmodule
