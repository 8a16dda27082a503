// Credit-based round-robin arbiter for the lane record queues.
module record_arbiter (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [3:0] record_written,        // one pulse per record, per lane
    input  wire       pop,                   // output FIFO head taken

    output reg  [3:0] grant,
    output reg  [5:0] read_address
);

reg         reset_q;
reg  [3:0]  written_q;
reg  [27:0] credit;                      // 7 bits for each lane
reg  [23:0] read_pointer;                // 6 bits for each lane
reg  [5:0]  grant_pointer;
reg  [2:0]  reserved;                    // output FIFO entries plus reads in flight
wire [3:0]  eligible;
reg  [1:0]  priority_lane;
reg  [1:0]  grant_lane;
reg  [1:0]  candidate;
reg         grant_found;
wire        grant_now;
integer     lane;
integer     step;
integer     slot;

// Pulses from the lanes cross the die, so they are captured before any logic
always @(posedge clk)
    reset_q <= ~rst_n;

always @(posedge clk)
    if (reset_q)
        written_q <= 4'd0;
    else
        written_q <= record_written;

// ROUND-ROBIN PICK
assign eligible[0] = (credit[6:0] != 7'd0);
assign eligible[1] = (credit[13:7] != 7'd0);
assign eligible[2] = (credit[20:14] != 7'd0);
assign eligible[3] = (credit[27:21] != 7'd0);

always @* begin
    grant_lane = priority_lane;
    grant_found = 1'b0;
    candidate = priority_lane;
    for (step = 0; step < 4; step = step + 1) begin
        if (!grant_found && eligible[candidate]) begin
            grant_lane = candidate;
            grant_found = 1'b1;
        end
        candidate = candidate + 2'd1;
    end
end

// A grant needs room in the output FIFO for every record in flight
assign grant_now = grant_found & ~reserved[2];

// CREDITS AND POINTERS
// Plain vectors, not arrays, so that synthesis sees the reset of each bit as a
// reset and keeps it in front of the flop.
always @(posedge clk)
    if (reset_q) begin
        credit <= 28'd0;
        read_pointer <= 24'd0;
        priority_lane <= 2'd0;
        reserved <= 3'd0;
        grant <= 4'd0;
    end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (written_q[lane] && !(grant_now && grant_lane == lane[1:0]))
                credit[7 * lane +: 7] <= credit[7 * lane +: 7] + 7'd1;
            else if (!written_q[lane] && grant_now && grant_lane == lane[1:0])
                credit[7 * lane +: 7] <= credit[7 * lane +: 7] - 7'd1;
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (grant_now && grant_lane == lane[1:0])
                read_pointer[6 * lane +: 6] <= read_pointer[6 * lane +: 6] + 6'd1;
        end
        if (grant_now)
            priority_lane <= grant_lane + 2'd1;
        if (grant_now && !pop)
            reserved <= reserved + 3'd1;
        else if (!grant_now && pop)
            reserved <= reserved - 3'd1;
        grant <= {3'd0, grant_now} << grant_lane;
    end

// The granted lane's pointer is picked with constant part-selects. With a
// variable part-select, the design as Yosys reads it kept reading the first
// record of lanes 1 to 3 (run R12).
always @* begin
    grant_pointer = 6'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
        if (grant_lane == slot[1:0])
            grant_pointer = read_pointer[6 * slot +: 6];
    end
end

always @(posedge clk)
    if (grant_now)
        read_address <= grant_pointer;

endmodule
