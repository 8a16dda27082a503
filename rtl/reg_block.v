// AXI4-Lite register block on reg_clk.
module reg_block (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_clk,

    // AXI4-Lite slave
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output reg  [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output reg  [31:0]  s_axil_rdata,
    output reg  [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    // control to the core
    output reg          reset_active,
    output reg  [3:0]   control_lane_stop,
    output reg  [15:0]  control_idle_limit,
    output reg          flush_request,
    output reg          clear_request,

    // status and counters on core_clk flops
    input  wire         status_ready,
    input  wire [3:0]   status_full,
    output reg  [31:0]  counter_select,      // column n, word k at 8 * n + k
    input  wire [127:0] column_words         // column n at 32 * n, zero unless selected
);

localparam [1:0] OKAY = 2'b00;
localparam [1:0] SLVERR = 2'b10;
localparam [31:0] ID_VALUE = 32'h0DDE0001;

reg         write_ready;
reg         read_ready;
reg         write_response;
reg         read_wait;
reg         read_response;
reg  [9:0]  write_word;
reg  [15:0] write_data;
reg         write_strobe;
reg  [9:0]  read_word;
reg  [31:0] read_code;
reg  [127:0] counter_words;
reg  [31:0] read_value;
reg         read_ok;
wire        idle;
wire        write_start;
wire        read_start;
wire        write_accept;
wire        read_accept;
wire        write_control;
wire        write_idle_limit;
wire        write_command;

always @(posedge clk)
    reset_active <= ~rst_n;

// HANDSHAKE
// Ready is raised only after both AW and W are seen valid, and held for one
// cycle, so that the address and data are always taken together.
assign s_axil_awready = write_ready & ~reset_active;
assign s_axil_wready = write_ready & ~reset_active;
assign s_axil_arready = read_ready & ~reset_active;
assign s_axil_bvalid = write_response & ~reset_active;
assign s_axil_rvalid = read_response & ~reset_active;

assign idle = ~write_ready & ~read_ready & ~read_wait & ~write_response & ~read_response;
assign write_start = idle & s_axil_awvalid & s_axil_wvalid;
assign read_start = idle & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
assign read_accept = read_ready & s_axil_arvalid;

// Valid inputs hold address and data stable until the handshake
always @(posedge clk) begin
    if (write_start) begin
        write_word <= s_axil_awaddr[11:2];
        write_data <= s_axil_wdata[15:0];
        write_strobe <= |s_axil_wstrb;
    end
    if (read_start) begin
        read_word <= s_axil_araddr[11:2];
        counter_select <= read_code;
    end
end

// WRITE DECODE
assign write_control = (write_word == 10'h001);
assign write_idle_limit = (write_word == 10'h002);
assign write_command = (write_word == 10'h003);

// COUNTER READ
// Each column of the band registers the select and then its word, and the
// words are registered again here, so no path crosses the band through logic.
// The words arrive three core edges after the read starts, in time for the
// reg_clk edge after the address is taken, which raises the response.
always @* begin
    read_code = 32'd0;
    if (s_axil_araddr[11:7] == 5'b00010 && s_axil_araddr[4:2] < 3'd6)
        read_code[{s_axil_araddr[6:5], s_axil_araddr[4:2]}] = 1'b1;
    else if (s_axil_araddr[11:6] == 6'b001000 && !s_axil_araddr[3])
        read_code[{s_axil_araddr[5:4], 2'b11, s_axil_araddr[2]}] = 1'b1;
end

always @(posedge core_clk)
    counter_words <= column_words;

// READ DECODE
always @* begin
    read_ok = 1'b1;
    read_value = 32'd0;
    if (read_word == 10'h000)
        read_value = ID_VALUE;
    else if (read_word == 10'h001)
        read_value = {28'd0, control_lane_stop};
    else if (read_word == 10'h002)
        read_value = {16'd0, control_idle_limit};
    else if (read_word == 10'h003)
        read_value = 32'd0;
    else if (read_word == 10'h004)
        read_value = {24'd0, status_full, 3'd0, status_ready};
    else if (counter_select != 32'd0)
        read_value = counter_words[31:0] | counter_words[63:32] | counter_words[95:64] | counter_words[127:96];
    else
        read_ok = 1'b0;
end

// TRANSACTIONS
always @(posedge clk)
    if (reset_active) begin
        write_ready <= 1'b0;
        read_ready <= 1'b0;
        read_wait <= 1'b0;
        write_response <= 1'b0;
        read_response <= 1'b0;
        control_lane_stop <= 4'd0;
        control_idle_limit <= 16'h0100;
        flush_request <= 1'b0;
        clear_request <= 1'b0;
    end else begin
        flush_request <= 1'b0;
        clear_request <= 1'b0;

        if (write_start)
            write_ready <= 1'b1;
        else if (read_start)
            read_ready <= 1'b1;

        if (write_accept) begin
            write_ready <= 1'b0;
            write_response <= 1'b1;
            if (write_strobe && write_control)
                control_lane_stop <= write_data[3:0];
            if (write_strobe && write_idle_limit)
                control_idle_limit <= write_data[15:0];
            if (write_strobe && write_command) begin
                flush_request <= write_data[0];
                clear_request <= write_data[1];
            end
        end else if (s_axil_bready) begin
            write_response <= 1'b0;
        end

        read_wait <= read_accept;
        if (read_accept)
            read_ready <= 1'b0;
        if (read_wait)
            read_response <= 1'b1;
        else if (s_axil_rready)
            read_response <= 1'b0;
    end

// RESPONSES
always @(posedge clk)
    if (reset_active) begin
        s_axil_bresp <= OKAY;
        s_axil_rresp <= OKAY;
        s_axil_rdata <= 32'd0;
    end else begin
        if (write_accept)
            s_axil_bresp <= (write_control | write_idle_limit | write_command) ? OKAY : SLVERR;
        if (read_wait) begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_ok ? OKAY : SLVERR;
        end
    end

endmodule
