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

    // The pick is synthesized as a module of its own, so that probe_soon stays one gate from
    // the macro pins. Mapped with the rest, it was merged into the insert read and placed with
    // the insert FIFO below the macros.
    wire [12:0] controls_when_soon = clearing ? {4'b1111, 1'b1, clear_bucket}
                                              : {enable_when_soon, write_when_soon, address_when_soon};
    wire [12:0] controls_when_free = clearing ? {4'b1111, 1'b1, clear_bucket}
                                              : {enable_when_free, write_when_free, address_when_free};

    way_control_select u_select (
        .probe_soon (probe_soon),
        .when_soon  (controls_when_soon),
        .when_free  (controls_when_free),
        .controls   ({ram_enable, ram_write, ram_address})
    );

    assign ram_write_data = clearing ? 128'd0 : {1'b1, head_word, 9'd0};

endmodule
