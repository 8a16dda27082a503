// Credit-based round-robin arbiter for the lane record queues.
module record_arbiter (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [3:0] record_written,        // one pulse per record, per lane
    input  wire       pop,                   // output FIFO head taken

    output wire [3:0] grant
);

reg         reset_q;
reg  [3:0]  written_q;
reg  [27:0] credit;                      // 7 bits for each lane
reg  [2:0]  reserved;                    // output FIFO entries plus reads in flight
wire [3:0]  eligible;
reg  [1:0]  priority_lane;
reg  [1:0]  grant_lane;
reg  [1:0]  candidate;
reg         grant_found;
wire        grant_now;
integer     lane;
integer     step;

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

// A record holds its place from the grant until the output register takes it,
// six edges later at the earliest, so four places carry four records in seven
// cycles, against at most one in four that the lanes make.
assign grant_now = grant_found & ~reserved[2];

// CREDITS
// Plain vectors, not arrays, so that synthesis sees the reset of each bit as a
// reset and keeps it in front of the flop.
always @(posedge clk)
    if (reset_q) begin
        credit <= 28'd0;
        priority_lane <= 2'd0;
        reserved <= 3'd0;
    end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (written_q[lane] && !(grant_now && grant_lane == lane[1:0]))
                credit[7 * lane +: 7] <= credit[7 * lane +: 7] + 7'd1;
            else if (!written_q[lane] && grant_now && grant_lane == lane[1:0])
                credit[7 * lane +: 7] <= credit[7 * lane +: 7] - 7'd1;
        end
        if (grant_now)
            priority_lane <= grant_lane + 2'd1;
        if (grant_now && !pop)
            reserved <= reserved + 3'd1;
        else if (!grant_now && pop)
            reserved <= reserved - 3'd1;
    end

// GRANT REGISTERS
// Each lane registers its grant again beside its macros. Synthesis names a flop
// after a one-bit net that it drives, which would be that lane's input, so each
// grant is a kept one-bit register here and the floorplan finds it by the
// arbiter's name at the east end.
genvar index;
generate
    for (index = 0; index < 4; index = index + 1) begin : g_lane
        (* keep *) reg grant_q;

        always @(posedge clk)
            if (reset_q)
                grant_q <= 1'b0;
            else
                grant_q <= grant_now & (grant_lane == index);

        assign grant[index] = grant_q;
    end
endgenerate

endmodule
