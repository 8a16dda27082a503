`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 4;     // core_clk cycles, minimum length
  localparam int REG_RESET_CYCLES = 3;      // reg_clk cycles, minimum length
  localparam int CORE_KNOWN_EDGE = 4;       // core_clk edge after the fall
  localparam int REG_KNOWN_EDGE = 3;        // reg_clk edge after the fall
  localparam int RUN_CYCLES = 400;          // core_clk cycles after the core release

  // CLOCKS
  // Both clocks rise in one process, so that every reg_clk edge is also a
  // core_clk edge with no delta cycle between them.
  bit core_clk;
  bit reg_clk;

  always begin
    #0.5 core_clk = 1'b0;
    #0.5 core_clk = 1'b1;
    reg_clk = ~reg_clk;
  end

  // DEVICE
  reg core_rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  wire [3:0] lane_tready;
  wire md_rec_valid;
  wire md_ins_ready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [7:0] scan_out;

  dedup_top dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s0_axis_tdata  (256'd0),
    .s0_axis_tuser  (48'd0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tready (lane_tready[0]),
    .s1_axis_tdata  (256'd0),
    .s1_axis_tuser  (48'd0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tready (lane_tready[1]),
    .s2_axis_tdata  (256'd0),
    .s2_axis_tuser  (48'd0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tready (lane_tready[2]),
    .s3_axis_tdata  (256'd0),
    .s3_axis_tuser  (48'd0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tready (lane_tready[3]),
    .md_rec_valid   (md_rec_valid),
    .md_rec_ready   (1'b1),
    .md_rec_lane    (),
    .md_rec_data    (),
    .md_ins_valid   (1'b0),
    .md_ins_ready   (md_ins_ready),
    .md_ins_fp      (64'd0),
    .md_ins_pba     (48'd0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
  );

  // CONTROL OUTPUTS
  // Ready and valid outputs are gated by the reset register behind their
  // port. The tiles' status and event outputs are plain flops that reset one
  // edge after that register, so they are checked from one edge later. The
  // scan outputs are no control outputs: in a scan-inserted netlist each is
  // the last register of a chain, most of which have no reset, and the
  // functional mode never reads them (the scan shift check covers them).
  localparam int CORE_SIGNALS = 6 + 4 * 4;
  localparam int STATUS_SIGNALS = 4 * 4;
  localparam int REG_SIGNALS = 5;

  wire [CORE_SIGNALS-1:0] core_signals = {
    lane_tready, md_rec_valid, md_ins_ready,
    dut.u_tile0.in_tready, dut.u_tile0.desc_valid, dut.u_tile0.res_valid, dut.u_tile0.ins_ready,
    dut.u_tile1.in_tready, dut.u_tile1.desc_valid, dut.u_tile1.res_valid, dut.u_tile1.ins_ready,
    dut.u_tile2.in_tready, dut.u_tile2.desc_valid, dut.u_tile2.res_valid, dut.u_tile2.ins_ready,
    dut.u_tile3.in_tready, dut.u_tile3.desc_valid, dut.u_tile3.res_valid, dut.u_tile3.ins_ready
  };

  wire [STATUS_SIGNALS-1:0] status_signals = {
    dut.u_tile0.clear_done, dut.u_tile0.ev_frame_err, dut.u_tile0.ev_insert, dut.u_tile0.ev_evict,
    dut.u_tile1.clear_done, dut.u_tile1.ev_frame_err, dut.u_tile1.ev_insert, dut.u_tile1.ev_evict,
    dut.u_tile2.clear_done, dut.u_tile2.ev_frame_err, dut.u_tile2.ev_insert, dut.u_tile2.ev_evict,
    dut.u_tile3.clear_done, dut.u_tile3.ev_frame_err, dut.u_tile3.ev_insert, dut.u_tile3.ev_evict
  };

  wire [REG_SIGNALS-1:0] reg_signals = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
  };

  string core_names [CORE_SIGNALS];
  string status_names [STATUS_SIGNALS];
  string reg_names [REG_SIGNALS];

  initial begin
    int index;
    string tile_outputs [4];
    string tile_status [4];
    tile_outputs = '{"in_tready", "desc_valid", "res_valid", "ins_ready"};
    tile_status = '{"clear_done", "ev_frame_err", "ev_insert", "ev_evict"};
    index = CORE_SIGNALS;
    for (int lane = 3; lane >= 0; lane--)
      core_names[--index] = $sformatf("s%0d_axis_tready", lane);
    core_names[--index] = "md_rec_valid";
    core_names[--index] = "md_ins_ready";
    for (int tile = 0; tile < 4; tile++) begin
      foreach (tile_outputs[output_index])
        core_names[--index] = $sformatf("u_tile%0d.%0s", tile, tile_outputs[output_index]);
    end
    index = STATUS_SIGNALS;
    for (int tile = 0; tile < 4; tile++)
      foreach (tile_status[output_index])
        status_names[--index] = $sformatf("u_tile%0d.%0s", tile, tile_status[output_index]);
    reg_names = '{"s_axil_rvalid", "s_axil_arready", "s_axil_bvalid", "s_axil_wready", "s_axil_awready"};
  end

  // CHECK
  // Edges are counted from the fall of both resets. Every output is sampled
  // at the falling edge of core_clk.
  int core_edges = -1;
  int reg_edges = -1;
  int unknown_core [CORE_SIGNALS];
  int unknown_status [STATUS_SIGNALS];
  int unknown_reg [REG_SIGNALS];
  int first_high [CORE_SIGNALS];
  int failures;

  always @(posedge core_clk)
    if (core_edges >= 0)
      core_edges++;

  always @(posedge reg_clk)
    if (reg_edges >= 0)
      reg_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= CORE_KNOWN_EDGE)
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        if (core_signals[i] !== 1'b0 && core_signals[i] !== 1'b1 && unknown_core[i] < 0)
          unknown_core[i] = core_edges;
        if (core_signals[i] === 1'b1 && first_high[i] < 0)
          first_high[i] = core_edges;
      end
    if (core_edges >= CORE_KNOWN_EDGE + 1)
      for (int i = 0; i < STATUS_SIGNALS; i++)
        if (status_signals[i] !== 1'b0 && status_signals[i] !== 1'b1 && unknown_status[i] < 0)
          unknown_status[i] = core_edges;
    if (reg_edges >= REG_KNOWN_EDGE)
      for (int i = 0; i < REG_SIGNALS; i++)
        if (reg_signals[i] !== 1'b0 && reg_signals[i] !== 1'b1 && unknown_reg[i] < 0)
          unknown_reg[i] = reg_edges;
  end

  // The readies rise after the table clear, and their edge is printed for the record
  task automatic report_rise(input int i);
    if (first_high[i] < 0)
      $display("%0s: never high", core_names[i]);
    else
      $display("%0s: first high at core_clk edge %0d after the reset assertion", core_names[i], first_high[i]);
  endtask

  // RESETS
  // The resets fall a quarter cycle before a common edge of both clocks, so
  // the core pulse spans exactly four core_clk edges and the register pulse
  // three reg_clk edges.
  initial begin
    foreach (unknown_core[i]) unknown_core[i] = -1;
    foreach (unknown_status[i]) unknown_status[i] = -1;
    foreach (unknown_reg[i]) unknown_reg[i] = -1;
    foreach (first_high[i]) first_high[i] = -1;

    repeat (8) @(posedge reg_clk);
    #1.75;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges = 0;
    reg_edges = 0;
    #(CORE_RESET_CYCLES * 1.0);
    core_rst_n = 1'b1;
    #(REG_RESET_CYCLES * 2.0 - CORE_RESET_CYCLES * 1.0);
    reg_rst_n = 1'b1;
    wait (core_edges == CORE_RESET_CYCLES + RUN_CYCLES);
    @(negedge core_clk);

    // REPORT
    for (int i = 0; i < CORE_SIGNALS; i++)
      if (unknown_core[i] >= 0) begin
        $display("%0s: unknown at core_clk edge %0d after the reset assertion, FAIL", core_names[i], unknown_core[i]);
        failures++;
      end
    for (int i = 0; i < STATUS_SIGNALS; i++)
      if (unknown_status[i] >= 0) begin
        $display("%0s: unknown at core_clk edge %0d after the reset assertion, FAIL", status_names[i], unknown_status[i]);
        failures++;
      end
    for (int i = 0; i < REG_SIGNALS; i++)
      if (unknown_reg[i] >= 0) begin
        $display("%0s: unknown at reg_clk edge %0d after the reset assertion, FAIL", reg_names[i], unknown_reg[i]);
        failures++;
      end
    for (int i = CORE_SIGNALS - 6; i < CORE_SIGNALS; i++)
      if (core_names[i] != "md_rec_valid")
        report_rise(i);
    $display("%0d core_clk outputs checked from edge %0d to %0d, %0d from edge %0d, %0d reg_clk outputs from edge %0d to %0d",
             CORE_SIGNALS, CORE_KNOWN_EDGE, core_edges, STATUS_SIGNALS, CORE_KNOWN_EDGE + 1,
             REG_SIGNALS, REG_KNOWN_EDGE, reg_edges);
    if (failures > 0)
      $fatal(1, "XPROP FAIL: unknown outputs: %0d", failures);
    $display("XPROP PASS");
    $finish;
  end

endmodule
