// Choice of the one table access that the way macros latch at the next edge.
module slice_arbiter #(
    parameter QUEUE_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    // REQUESTERS
    input  wire         clearing,
    input  wire [7:0]   clear_bucket,
    input  wire         probe_valid,
    input  wire         probe_soon,
    input  wire [7:0]   probe_bucket,
    input  wire         fifo_valid,
    input  wire [7:0]   fifo_bucket,
    input  wire [5:0]   occupancy,
    input  wire         head_valid,
    input  wire [7:0]   head_bucket,
    input  wire [1:0]   head_way,
    input  wire [117:0] head_word,

    // DECISIONS
    output wire         probe_read,
    output wire         insert_read,
    output wire         drain_write,
    output wire [7:0]   read_bucket,
    output reg          probe_decide,      // probe read latched at the last edge
    output reg          insert_decide,     // insert read latched at the last edge

    // WAY MACROS
    output wire [3:0]   ram_enable,
    output wire         ram_write,
    output wire [7:0]   ram_address,
    output wire [127:0] ram_write_data
);

    localparam [6:0] DEPTH = QUEUE_DEPTH;

    reg insert_stage_one;                  // insert read latched two edges ago

    // ACCESS RULES
    wire queue_room = ({1'b0, occupancy} + {6'd0, insert_stage_one}) < DEPTH;

    assign probe_read = ~clearing & probe_valid;

    // probe_soon comes late from the top, so both outcomes of an access are
    // prepared without it and it only picks between them at the macro pins.
    wire insert_possible = ~clearing & ~probe_valid & ~insert_decide & fifo_valid & queue_room;

    // A drain waits two edges after an insert read, because that insert may
    // still merge into the head entry at the edge the head is written or freed.
    wire drain_possible = ~clearing & ~probe_valid & ~insert_decide & ~insert_stage_one & head_valid;

    assign insert_read = insert_possible & ~probe_soon;
    assign drain_write = drain_possible & ~insert_read;

    assign read_bucket = probe_valid ? probe_bucket : fifo_bucket;

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_decide <= 1'b0;
            insert_decide <= 1'b0;
            insert_stage_one <= 1'b0;
        end else begin
            probe_decide <= probe_read;
            insert_decide <= insert_read;
            insert_stage_one <= insert_decide;
        end
    end

    // MACRO CONTROLS
    wire [3:0] drain_enable = drain_possible ? (4'd1 << head_way) : 4'd0;

    wire [3:0] enable_when_soon = probe_read ? 4'b1111 : drain_enable;
    wire [3:0] enable_when_free = (probe_read | insert_possible) ? 4'b1111 : drain_enable;
    wire       write_when_soon = drain_possible;
    wire       write_when_free = drain_possible & ~insert_possible;
    wire [7:0] address_when_soon = drain_possible ? head_bucket : read_bucket;
    wire [7:0] address_when_free = insert_possible ? fifo_bucket : address_when_soon;

    assign ram_enable = clearing ? 4'b1111 : (probe_soon ? enable_when_soon : enable_when_free);
    assign ram_write = clearing | (probe_soon ? write_when_soon : write_when_free);
    assign ram_address = clearing ? clear_bucket : (probe_soon ? address_when_soon : address_when_free);
    assign ram_write_data = clearing ? 128'd0 : {1'b1, head_word, 9'd0};

endmodule
