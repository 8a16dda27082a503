// Core-side copies of the control registers, command pulses and status.
module command_sync (
    input  wire        clk,
    input  wire        rst_n,

    // register block outputs on reg_clk flops
    input  wire        reg_reset,
    input  wire [3:0]  control_lane_stop,
    input  wire [15:0] control_idle_limit,
    input  wire        flush_request,
    input  wire        clear_request,

    input  wire [3:0]  clear_done,
    input  wire [3:0]  ins_ready,

    output reg  [3:0]  lane_stop,
    output reg  [15:0] idle_limit,
    output reg         flush_pulse,
    output reg         clear_pulse,
    output reg         status_ready,
    output reg  [3:0]  status_full
);

reg reset_q;
reg flush_seen;
reg clear_seen;

always @(posedge clk)
    reset_q <= ~rst_n;

// CONFIGURATION
// Defaults are taken one core cycle after the register reset asserts,
// ahead of the control registers themselves.
always @(posedge clk)
    if (reset_q | reg_reset) begin
        lane_stop <= 4'd0;
        idle_limit <= 16'h0100;
    end else begin
        lane_stop <= control_lane_stop;
        idle_limit <= control_idle_limit;
    end

// COMMAND PULSES
// A request lasts one reg_clk cycle, two core cycles; its rising edge gives one pulse
always @(posedge clk)
    if (reset_q) begin
        flush_seen <= 1'b0;
        clear_seen <= 1'b0;
        flush_pulse <= 1'b0;
        clear_pulse <= 1'b0;
    end else begin
        flush_seen <= flush_request;
        clear_seen <= clear_request;
        flush_pulse <= flush_request & ~flush_seen;
        clear_pulse <= clear_request & ~clear_seen;
    end

// STATUS
always @(posedge clk)
    if (reset_q) begin
        status_ready <= 1'b0;
        status_full <= 4'd0;
    end else begin
        status_ready <= &clear_done;
        status_full <= ~ins_ready;
    end

endmodule
