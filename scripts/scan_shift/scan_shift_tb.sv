`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 128;              // shifts compared once a chain is full
  localparam int SLACK = 64;                // extra shifts to measure a chain that is too long
  localparam int FLOP_WINDOW = 32;          // last shifts at which every flop is compared
  localparam realtime HALF_PERIOD = 5.0;    // 100 MHz scan clock

  bit scan_clk;
  bit [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Every functional input is held at 0 and both resets are inactive.
`ifdef TOP_LEVEL
  dedup_top dut (
    .core_clk       (scan_clk),
    .reg_clk        (scan_clk),
    .core_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s0_axis_tdata  (256'd0),
    .s0_axis_tuser  (48'd0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (256'd0),
    .s1_axis_tuser  (48'd0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tready (),
    .s2_axis_tdata  (256'd0),
    .s2_axis_tuser  (48'd0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tready (),
    .s3_axis_tdata  (256'd0),
    .s3_axis_tuser  (48'd0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tready (),
    .md_rec_valid   (),
    .md_rec_ready   (1'b0),
    .md_rec_lane    (),
    .md_rec_data    (),
    .md_ins_valid   (1'b0),
    .md_ins_ready   (),
    .md_ins_fp      (64'd0),
    .md_ins_pba     (48'd0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0)
  );
`else
  dedup_tile dut (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_tdata     (256'd0),
    .in_tuser     (48'd0),
    .in_tvalid    (1'b0),
    .in_tlast     (1'b0),
    .in_tready    (),
    .lane_stop    (1'b0),
    .desc_valid   (),
    .desc_fp      (),
    .desc_lba     (),
    .desc_seq     (),
    .probe_valid  (1'b0),
    .probe_fp     (62'd0),
    .probe_lane   (2'd0),
    .probe_seq    (2'd0),
    .probe_soon   (1'b0),
    .res_valid    (),
    .res_lane     (),
    .res_seq      (),
    .res_hit      (),
    .res_pba      (),
    .ins_valid    (1'b0),
    .ins_fp       (62'd0),
    .ins_pba      (48'd0),
    .ins_ready    (),
    .clear_done   (),
    .ev_frame_err (),
    .ev_insert    (),
    .ev_evict     ()
  );
`endif

  always #HALF_PERIOD scan_clk = ~scan_clk;

  // CHAIN FLOPS
  // scan_shift.tcl writes this include from the chain files. It holds
  // CHAIN_LENGTH, CHAIN_START and the QN of every flop in shift order.
  `include "chain_flops.svh"

  bit pattern [CHAINS][$];
  bit observed [CHAINS][$];
  bit misplaced [];
  int shifts;
  int failures;

  initial begin
    foreach (CHAIN_LENGTH[k])
      if (CHAIN_LENGTH[k] + SLACK > shifts)
        shifts = CHAIN_LENGTH[k] + SLACK;
    shifts += WINDOW;
    misplaced = new[$bits(chain_flops)];

    // SHIFT
    // After n rising edges scan_out shows the bit that entered at edge
    // n - length, and the flop at position i holds the bit that entered at
    // edge n - i, inverted once for each stage up to it.
    for (int n = 0; n <= shifts; n++) begin
      if (n > 0)
        @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k].push_back(scan_out[k]);
        if (n > shifts - FLOP_WINDOW)
          for (int i = 0; i < CHAIN_LENGTH[k]; i++)
            if (chain_flops[CHAIN_START[k] + i] != (pattern[k][n - 1 - i] ^ !i[0]))
              misplaced[CHAIN_START[k] + i] = 1;
        pattern[k].push_back(1'($urandom));
        scan_in[k] = pattern[k][n];
      end
    end

    // COMPARE
    // The delay and polarity are measured over the last WINDOW shifts, so a
    // chain that is one flop short or long is reported with its real length.
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      bit inverted;
      int wrong;
      int first_wrong;
      length = -1;
      wrong = 0;
      for (int delay = 1; delay <= shifts - WINDOW && length < 0; delay++) begin
        bit polarity;
        bit matched;
        polarity = observed[k][shifts] ^ pattern[k][shifts - delay];
        matched = 1;
        for (int n = shifts - WINDOW + 1; n <= shifts; n++)
          if ((observed[k][n] ^ pattern[k][n - delay]) != polarity)
            matched = 0;
        if (matched) begin
          length = delay;
          inverted = polarity;
        end
      end
      first_wrong = -1;
      for (int i = CHAIN_LENGTH[k] - 1; i >= 0; i--)
        if (misplaced[CHAIN_START[k] + i]) begin
          wrong++;
          first_wrong = i;
        end

      if (length < 0)
        $write("chain %0d: %0d flops expected, pattern not seen within %0d shifts", k, CHAIN_LENGTH[k], shifts);
      else
        $write("chain %0d: %0d flops expected, pattern seen after %0d shifts, %0s", k, CHAIN_LENGTH[k],
               length, inverted ? "inverted" : "not inverted");
      if (wrong > 0)
        $write(", %0d flops off their place from position %0d", wrong, first_wrong);
      if (length != CHAIN_LENGTH[k] || inverted != CHAIN_LENGTH[k][0] || wrong > 0) begin
        $display(", FAIL");
        failures++;
      end else begin
        $display(", PASS");
      end
    end

    if (failures > 0)
      $fatal(1, "SCAN FAIL: failing chains: %0d of %0d", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
