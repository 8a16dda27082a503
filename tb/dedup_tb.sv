`timescale 1ns/1ps

module dedup_tb;

  // SIZES
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int KEYS = SLICES * BUCKETS;
  localparam int BLOCK_BEATS = 16;
  localparam int MAX_BEATS = 48;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -32'h1000_0000;

  // CRC-64/ECMA-182
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_CHECK = 64'h6C40_DF5F_0B49_7347;

  // TIMING
  // A core_rst_n assertion passes two synchronizer flops, core_rst_pipe and the
  // reset register before the port gates close, so transfers may still complete
  // on the first four core edges after it. The release takes the same path.
  localparam int CORE_RESET_EDGES = 4;
  // The register-domain reset path is taken as the synchronizer plus one reset
  // register. Only its assertion side is bounded here.
  localparam int REG_RESET_EDGES = 3;
  localparam int CORE_RESET_MIN = 4;        // core_clk cycles
  localparam int REG_RESET_MIN = 3;         // reg_clk cycles
  localparam int READY_DELAY = 256 + 4;     // table clear and reset pipeline
  localparam int INSERT_MARGIN = 64;
  localparam int QUEUE_ROUNDS = 24;         // largest QUEUE_DEPTH
  localparam int QUEUE_STEP = 29;           // prime to every QUEUE_DEPTH
  localparam int IDLE_SLACK = 24;
  // A probe that waits for its slice adds one cycle for each lane served first
  localparam int RT_LIMIT = 11;
  localparam int RT_CONTENDED_LIMIT = RT_LIMIT + LANES - 1;

  // Record path, in edges after L, uncontended miss and idle record path
  localparam int RECORD_VALID_EDGE = 21;    // md_rec_valid set
  localparam int RECORDS_BEFORE_VALID = 7;  // LANE_RECORDS increment
  localparam int IDLE_CLOSE_EDGE = 22;      // plus IDLE_LIMIT, after the last block
  localparam int FLUSH_VALID_EDGE = 13;     // after W
  localparam int IDLE_WRITE_VALID_EDGE = 12;
  localparam int RECORD_QUEUE = 64;
  localparam int RECORD_STOP_FREE = 12;
  localparam int RECORD_OUTPUT_PLACES = 5;  // output buffer and md_rec register
  localparam int RECORD_LOOP = 7;           // cycles for four records from the queues
  localparam int RECORD_LOOP_PLACES = 4;
  // Beat 0 is held from the third edge after LANE_RECORDS counts the record
  // that leaves fewer than 12 entries free.
  localparam int STOP_LAG = 3;

  // Counter reads
  localparam int BLOCKS_EDGE = 5;           // LANE_BLOCKS after L
  localparam int FRAME_ERROR_EDGE = 2;      // LANE_FRAME_ERRORS after the beat
  // A read shows a counter as it stood this many core edges before the
  // reg_clk edge that sets rvalid, which is one reg_clk edge after the read
  // address transfer.
  localparam int READ_SAMPLE_LAG = 3;
  localparam int RVALID_EDGES = 2;
  // STATUS has no stated sample point. A read taken at edge E is held to
  // STATUS as it stood at E - 4 at the latest.
  localparam int STATUS_SAMPLE_LAG = 4;
  // A counter clear acts at this core edge after the edge that takes the
  // COMMAND write, and wins over an increment at that edge.
  localparam int COMMAND_LATENCY = 3;
  // An insert read at edge e enters the pending queue at e + 2, and no insert
  // is read at the edge before a probe read. The last insert that a probe sees
  // is therefore the one whose queue write falls on the probe's read edge.
  localparam int INSERT_SEEN_LAST = 1;      // T - L, idle insert path
  localparam int INSERT_READ_SPACING = 2;   // back-to-back insert reads
  localparam int WINDOW_CYCLES = 4096;
  localparam int DEFAULT_IDLE_LIMIT = 256;
  localparam logic [31:0] ID_VALUE = 32'h0DDE_0001;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_IDLE_LIMIT = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam int LANE_BLOCKS = 0;
  localparam int LANE_HITS = 1;
  localparam int LANE_MISSES = 2;
  localparam int LANE_RECORDS = 3;
  localparam int LANE_FRAME_ERRORS = 4;
  localparam int LANE_RT_MAX = 5;
  localparam int SLICE_INSERTS = 0;
  localparam int SLICE_EVICTIONS = 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // GENERATOR PLAN KINDS
  localparam int PLAN_FRESH = 0;
  localparam int PLAN_DUPLICATE = 1;
  localparam int PLAN_REPEAT = 2;

  typedef struct packed {
    logic [63:0] fp;
    logic [63:0] seed;
    logic [47:0] lba;
    logic [7:0] beats;
    logic [7:0] tlast_at;      // 8'hFF: no tlast
    logic [15:0] idle;         // cycles before the first beat
    logic good;
    logic bubbles;             // host gaps inside the block
  } block_t;

  typedef struct packed {
    logic [127:0] data;
    int block_edge;
  } record_t;

  typedef struct packed {
    logic [63:0] fp;
    logic [47:0] pba;
    logic race_ok;
  } insert_t;

  typedef logic [63:0] fp_queue_t [$];

  typedef struct packed {
    logic write;
    logic paired;              // a read offered in the same cycle follows
    logic eager;               // offered while a response waits
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int id;
  } axi_request_t;

  // CLOCKS
  real period_ns;
  int now = 0;                 // index of the latest core_clk rising edge
  logic core_clk;
  logic reg_clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    now = 0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      now = now + 1;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;       // rises with every second core_clk edge
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // DESIGN
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic [255:0] lane_tdata [LANES];
  logic [47:0] lane_tuser [LANES];
  logic lane_tvalid [LANES];
  logic lane_tlast [LANES];
  wire lane_tready [LANES];

  wire md_rec_valid;
  logic md_rec_ready;
  wire [1:0] md_rec_lane;
  wire [127:0] md_rec_data;
  logic md_ins_valid;
  wire md_ins_ready;
  logic [63:0] md_ins_fp;
  logic [47:0] md_ins_pba;

  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  wire axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready;

  dedup_top dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s0_axis_tdata   (lane_tdata[0]),
    .s0_axis_tuser   (lane_tuser[0]),
    .s0_axis_tvalid  (lane_tvalid[0]),
    .s0_axis_tlast   (lane_tlast[0]),
    .s0_axis_tready  (lane_tready[0]),
    .s1_axis_tdata   (lane_tdata[1]),
    .s1_axis_tuser   (lane_tuser[1]),
    .s1_axis_tvalid  (lane_tvalid[1]),
    .s1_axis_tlast   (lane_tlast[1]),
    .s1_axis_tready  (lane_tready[1]),
    .s2_axis_tdata   (lane_tdata[2]),
    .s2_axis_tuser   (lane_tuser[2]),
    .s2_axis_tvalid  (lane_tvalid[2]),
    .s2_axis_tlast   (lane_tlast[2]),
    .s2_axis_tready  (lane_tready[2]),
    .s3_axis_tdata   (lane_tdata[3]),
    .s3_axis_tuser   (lane_tuser[3]),
    .s3_axis_tvalid  (lane_tvalid[3]),
    .s3_axis_tlast   (lane_tlast[3]),
    .s3_axis_tready  (lane_tready[3]),
    .md_rec_valid    (md_rec_valid),
    .md_rec_ready    (md_rec_ready),
    .md_rec_lane     (md_rec_lane),
    .md_rec_data     (md_rec_data),
    .md_ins_valid    (md_ins_valid),
    .md_ins_ready    (md_ins_ready),
    .md_ins_fp       (md_ins_fp),
    .md_ins_pba      (md_ins_pba),
    .s_axil_awaddr   (axi_awaddr),
    .s_axil_awvalid  (axi_awvalid),
    .s_axil_awready  (axi_awready),
    .s_axil_wdata    (axi_wdata),
    .s_axil_wstrb    (axi_wstrb),
    .s_axil_wvalid   (axi_wvalid),
    .s_axil_wready   (axi_wready),
    .s_axil_bresp    (axi_bresp),
    .s_axil_bvalid   (axi_bvalid),
    .s_axil_bready   (axi_bready),
    .s_axil_araddr   (axi_araddr),
    .s_axil_arvalid  (axi_arvalid),
    .s_axil_arready  (axi_arready),
    .s_axil_rdata    (axi_rdata),
    .s_axil_rresp    (axi_rresp),
    .s_axil_rvalid   (axi_rvalid),
    .s_axil_rready   (axi_rready)
  );

  // RUN STATE
  string test_name;
  int errors;
  int watchdog_limit;
  int wait_deadline;
  string wait_reason;
  int core_checks_from;
  int reg_checks_from;

  // Reset windows, in core edges
  int core_block_from;         // no core port transfer from here ...
  int core_block_to;           // ... to here
  int core_reset_apply;        // edge at which the model resets
  int core_quiet_to;           // valid stability is not judged before this
  int lane_open_edge;          // first edge a lane may accept after a core reset
  int lane_first_accept;
  int status_not_ready_edge;
  int reg_block_from;
  int reg_block_to;
  int reg_quiet_to;
  int control_default_apply;

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [47:0] random48();
    logic [63:0] value;
    value = random64();
    return value[47:0];
  endfunction

  // CRC-64
  logic [63:0] crc_table [256];
  int beat_bytes;              // 32, held in a variable so that no caller gets the loop unrolled

  function automatic void build_crc_table();
    logic [63:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 64'(i) << 56;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[63] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[i] = value;
    end
  endfunction

  function automatic logic [63:0] crc_byte(logic [63:0] state, logic [7:0] value);
    return (state << 8) ^ crc_table[state[63:56] ^ value];
  endfunction

  // Byte k of a beat is tdata[8k+7:8k], byte 0 first
  function automatic logic [63:0] crc_beat(logic [63:0] state, logic [255:0] beat);
    for (int k = 0; k < beat_bytes; k++)
      state = crc_byte(state, beat[8*k +: 8]);
    return state;
  endfunction

  // Undo 64 zero bits. The polynomial is odd, so bit 0 gives the bit shifted out.
  function automatic logic [63:0] crc_unshift64(logic [63:0] state);
    logic top;
    for (int k = 0; k < 2 * beat_bytes; k++) begin
      top = state[0];
      state = ((state ^ (top ? CRC_POLY : 64'd0)) >> 1) | {top, 63'd0};
    end
    return state;
  endfunction

  // Vectors written by the reference model
  logic [255:0] case_beats [4096];
  logic [63:0] case_fps [256];

  task automatic check_crc();
    string text;
    logic [63:0] state;
    int file;
    int blocks;
    text = "123456789";
    state = 64'd0;
    for (int i = 0; i < text.len(); i++)
      state = crc_byte(state, text[i]);
    if (state != CRC_CHECK)
      fail($sformatf("bench CRC of the check string is %h", state));

    file = $fopen("tests/cases/crc_fps.hex", "r");
    if (file == 0) begin
      note("tests/cases/crc_fps.hex not found, CRC vectors not checked");
      return;
    end
    $fclose(file);
    for (int i = 0; i < 256; i++)
      case_fps[i] = 64'h5A5A_5A5A_5A5A_5A5A;
    for (int i = 0; i < 4096; i++)
      case_beats[i] = '0;
    $readmemh("tests/cases/crc_fps.hex", case_fps);
    $readmemh("tests/cases/crc_beats.hex", case_beats);
    blocks = 0;
    while (blocks < 256 && case_fps[blocks] != 64'h5A5A_5A5A_5A5A_5A5A)
      blocks++;
    for (int block = 0; block < blocks; block++) begin
      state = 64'd0;
      for (int beat = 0; beat < BLOCK_BEATS; beat++)
        state = crc_beat(state, case_beats[block * BLOCK_BEATS + beat]);
      if (state != case_fps[block])
        fail($sformatf("bench CRC of vector block %0d is %h, model gives %h", block, state, case_fps[block]));
    end
    note($sformatf("bench CRC checked against %0d vector blocks", blocks));
  endtask

  // SLICE MODEL
  // Every probe outcome is kept exact. A block is sent only with a tag that no
  // insert has touched for INSERT_MARGIN cycles, and an insert waits while a
  // block of its bucket is on its way to the probe. Close cases are swept by
  // their own tests, which accept either outcome but check the order.
  logic table_valid [KEYS][WAYS];
  logic [53:0] table_tag [KEYS][WAYS];
  logic [47:0] table_pba [KEYS][WAYS];
  logic [15:0] table_age [KEYS][WAYS];
  logic [15:0] insert_count [SLICES];
  int bucket_changed [KEYS];   // last accepted insert to the bucket
  int bucket_pending [KEYS];   // inserts queued or offered, not accepted
  int bucket_busy [KEYS];      // blocks loaded and not yet past their probe
  int bucket_busy_until [KEYS];
  int bucket_reserved [KEYS];  // new fingerprints that may still be inserted
  int fp_changed [logic [63:0]];   // last insert that added, moved or evicted the tag
  int fp_busy [logic [63:0]];      // blocks loaded and not yet past their probe
  int fp_busy_until [logic [63:0]];
  logic [63:0] last_evicted_fp;
  logic confirm_mode [SLICES];
  int confirm_keys [SLICES][$];
  logic [63:0] confirm_fps [SLICES][$];
  logic last_insert_evicted;

  function automatic int key_of(logic [63:0] fp);
    return int'({fp[63:62], fp[7:0]});
  endfunction

  function automatic logic [63:0] fp_of(int key, logic [53:0] tag);
    logic [9:0] bits;
    bits = key[9:0];
    return {bits[9:8], tag, bits[7:0]};
  endfunction

  function automatic int bucket_count(int key);
    int count;
    count = 0;
    for (int way = 0; way < WAYS; way++)
      if (table_valid[key][way])
        count++;
    return count;
  endfunction

  function automatic logic bucket_quiet(int key);
    return bucket_pending[key] == 0 && bucket_changed[key] + INSERT_MARGIN <= now;
  endfunction

  function automatic logic lookup(logic [63:0] fp, output logic [47:0] pba);
    int key;
    key = key_of(fp);
    pba = '0;
    for (int way = 0; way < WAYS; way++)
      if (table_valid[key][way] && table_tag[key][way] == fp[61:8]) begin
        pba = table_pba[key][way];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic present(logic [63:0] fp);
    logic [47:0] pba;
    return lookup(fp, pba);
  endfunction

  // Matching tag, else lowest invalid way, else largest (count - age), lowest on a tie
  function automatic int insert_way(logic [63:0] fp);
    int key;
    int slice;
    int way;
    logic [15:0] distance;
    logic [15:0] oldest;
    key = key_of(fp);
    slice = int'(fp[63:62]);
    way = -1;
    for (int w = 0; w < WAYS; w++)
      if (way < 0 && table_valid[key][w] && table_tag[key][w] == fp[61:8])
        way = w;
    for (int w = 0; w < WAYS; w++)
      if (way < 0 && !table_valid[key][w])
        way = w;
    if (way < 0) begin
      way = 0;
      oldest = insert_count[slice] - table_age[key][0];
      for (int w = 1; w < WAYS; w++) begin
        distance = insert_count[slice] - table_age[key][w];
        if (distance > oldest) begin
          oldest = distance;
          way = w;
        end
      end
    end
    return way;
  endfunction

  function automatic void model_insert(logic [63:0] fp, logic [47:0] pba);
    int key;
    int slice;
    int way;
    key = key_of(fp);
    slice = int'(fp[63:62]);
    way = insert_way(fp);
    last_insert_evicted = table_valid[key][way] && table_tag[key][way] != fp[61:8];
    if (last_insert_evicted) begin
      model_evictions[slice]++;
      last_evicted_fp = fp_of(key, table_tag[key][way]);
      fp_changed[last_evicted_fp] = now;
    end
    fp_changed[fp] = confirm_mode[slice] ? NEVER : now;
    if (confirm_mode[slice])
      confirm_fps[slice].push_back(fp);
    model_inserts[slice]++;
    table_valid[key][way] = 1'b1;
    table_tag[key][way] = fp[61:8];
    table_pba[key][way] = pba;
    table_age[key][way] = insert_count[slice];
    insert_count[slice] = insert_count[slice] + 16'd1;
    if (confirm_mode[slice]) begin
      bucket_changed[key] = NEVER;
      confirm_keys[slice].push_back(key);
    end else begin
      bucket_changed[key] = now;
    end
  endfunction

  function automatic void confirm_slice(int slice);
    while (confirm_keys[slice].size() > 0)
      bucket_changed[confirm_keys[slice].pop_front()] = now;
    while (confirm_fps[slice].size() > 0)
      fp_changed[confirm_fps[slice].pop_front()] = now;
    confirm_mode[slice] = 1'b0;
  endfunction

  // COUNTER MODEL
  logic error_watch;
  int error_edges [LANES][$];  // LANE_FRAME_ERRORS increments while error_watch is set
  int unsigned model_blocks [LANES];
  int unsigned model_hits [LANES];
  int unsigned model_misses [LANES];
  int unsigned model_records [LANES];
  int unsigned model_frame_errors [LANES];
  int unsigned model_inserts [SLICES];
  int unsigned model_evictions [SLICES];
  logic [3:0] model_control;
  logic [15:0] model_idle_limit;

  function automatic void model_clear_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      model_blocks[lane] = 0;
      model_hits[lane] = 0;
      model_misses[lane] = 0;
      model_records[lane] = 0;
      model_frame_errors[lane] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      model_inserts[slice] = 0;
      model_evictions[slice] = 0;
    end
  endfunction

  // COALESCER MODEL
  logic open_valid [LANES];
  logic [47:0] open_lba [LANES];
  logic [47:0] open_pba [LANES];
  int open_count [LANES];
  int last_retire [LANES];
  int idle_limit;              // IDLE_LIMIT as the core sees it
  logic capture [LANES];       // records go to captured_records unchecked
  record_t expected_records [LANES][$];
  logic [127:0] captured_records [LANES][$];
  int captured_edges [LANES][$];  // md_rec_valid set for the record
  logic [127:0] seen_records [LANES][$];
  int seen_edges [LANES][$];
  int seen_set_edges [LANES][$];   // md_rec_valid set for the record
  int record_latencies [LANES][$];

  function automatic logic [127:0] extent_record(logic [47:0] lba, logic [47:0] pba, int count);
    logic [7:0] count_field;
    count_field = count[7:0];
    return {2'b01, 22'd0, count_field, pba, lba};
  endfunction

  function automatic logic [127:0] block_record(logic [47:0] lba, logic [63:0] fp);
    return {2'b10, 14'd0, fp, lba};
  endfunction

  function automatic string describe(logic [127:0] data);
    string text;
    if (data[127:126] == 2'b01) begin
      text = $sformatf("extent lba %h pba %h count %0d", data[47:0], data[95:48], data[103:96]);
      if (data[125:104] != 0)
        text = {text, " with reserved bits set"};
    end else if (data[127:126] == 2'b10) begin
      text = $sformatf("new block lba %h fp %h", data[47:0], data[111:48]);
      if (data[125:112] != 0)
        text = {text, " with reserved bits set"};
    end else begin
      text = $sformatf("bad record %h", data);
    end
    return text;
  endfunction

  // RECORD QUEUE WATCH
  // While a lane is watched, the records that must be in its record queue are
  // counted from below, and the lane may start a block only while that count
  // leaves at least 12 entries free.
  logic queue_watch [LANES];
  int queue_written [LANES][$];    // edge by which each record is in the queue
  int queue_taken [LANES];
  int queue_peak [LANES];

  function automatic void check_queue_room(int lane);
    int held;
    held = -queue_taken[lane] - RECORD_OUTPUT_PLACES;
    foreach (queue_written[lane][i])
      if (queue_written[lane][i] <= now - STOP_LAG)
        held++;
    if (held > queue_peak[lane])
      queue_peak[lane] = held;
    if (held > RECORD_QUEUE - RECORD_STOP_FREE)
      fail($sformatf("lane %0d started a block with at least %0d records in its record queue", lane, held));
  endfunction

  function automatic void emit(int lane, logic [127:0] data, int block_edge);
    record_t record;
    record.data = data;
    record.block_edge = block_edge;
    expected_records[lane].push_back(record);
    model_records[lane]++;
    // The second record of a block is counted one edge after the first
    if (queue_watch[lane])
      queue_written[lane].push_back(now + RECORD_VALID_EDGE - RECORDS_BEFORE_VALID + 1);
  endfunction

  function automatic void close_extent(int lane);
    if (open_valid[lane]) begin
      emit(lane, extent_record(open_lba[lane], open_pba[lane], open_count[lane]), last_retire[lane]);
      open_valid[lane] = 1'b0;
    end
  endfunction

  function automatic void model_flush();
    for (int lane = 0; lane < LANES; lane++)
      if (!capture[lane])
        close_extent(lane);
  endfunction

  function automatic void model_block(int lane, logic [47:0] lba, logic [63:0] fp, int first_edge, int last_edge);
    logic hit;
    logic [47:0] pba;
    int gap;
    model_blocks[lane]++;
    if (capture[lane]) begin
      last_retire[lane] = last_edge;
      return;
    end
    if (fp_changed.exists(fp) && fp_changed[fp] + INSERT_MARGIN > first_edge)
      fail($sformatf("bench: block %h on lane %0d races an insert of its tag", fp, lane));
    hit = lookup(fp, pba);
    if (hit)
      model_hits[lane]++;
    else
      model_misses[lane]++;
    if (open_valid[lane] && idle_limit != 0) begin
      gap = last_edge - last_retire[lane];
      if (gap >= idle_limit + IDLE_SLACK)
        close_extent(lane);
      else if (gap > idle_limit - IDLE_SLACK)
        fail($sformatf("bench: lane %0d gap of %0d cycles is too close to IDLE_LIMIT", lane, gap));
    end
    if (hit) begin
      if (open_valid[lane] && lba == open_lba[lane] + 48'(open_count[lane])
          && pba == open_pba[lane] + 48'(open_count[lane]) && open_count[lane] < 255) begin
        open_count[lane]++;
      end else begin
        close_extent(lane);
        open_valid[lane] = 1'b1;
        open_lba[lane] = lba;
        open_pba[lane] = pba;
        open_count[lane] = 1;
      end
    end else begin
      close_extent(lane);
      emit(lane, block_record(lba, fp), last_edge);
    end
    last_retire[lane] = last_edge;
  endfunction

  function automatic void idle_tick();
    for (int lane = 0; lane < LANES; lane++)
      if (!capture[lane] && open_valid[lane] && idle_limit != 0 && now >= last_retire[lane] + idle_limit + IDLE_SLACK)
        close_extent(lane);
  endfunction

  // FRAMING MODEL
  int frame_count [LANES];
  logic frame_discard [LANES];
  logic [63:0] frame_crc [LANES];
  logic [47:0] frame_lba [LANES];
  int frame_first [LANES];
  int good_blocks;
  int good_parity [LANES][2];

  function automatic void good_block(int lane);
    good_blocks++;
    good_parity[lane][now % 2]++;
    if (host_block[lane].good && host_beat[lane] == BLOCK_BEATS - 1 && frame_crc[lane] != host_block[lane].fp)
      fail($sformatf("bench: lane %0d block fingerprint %h, built for %h", lane, frame_crc[lane], host_block[lane].fp));
    model_block(lane, frame_lba[lane], frame_crc[lane], frame_first[lane], now);
  endfunction

  function automatic void frame_beat(int lane, logic [255:0] data, logic last, logic [47:0] user);
    if (frame_discard[lane]) begin
      if (last) begin
        frame_discard[lane] = 1'b0;
        frame_count[lane] = 0;
      end
      return;
    end
    if (frame_count[lane] == 0) begin
      frame_crc[lane] = 64'd0;
      frame_lba[lane] = user;
      frame_first[lane] = now;
    end
    frame_crc[lane] = crc_beat(frame_crc[lane], data);
    if (frame_count[lane] == BLOCK_BEATS - 1) begin
      frame_count[lane] = 0;
      if (last) begin
        good_block(lane);
      end else begin
        model_frame_errors[lane]++;
        if (error_watch)
          error_edges[lane].push_back(now + FRAME_ERROR_EDGE);
        frame_discard[lane] = 1'b1;
      end
    end else if (last) begin
      model_frame_errors[lane]++;
      if (error_watch)
        error_edges[lane].push_back(now + FRAME_ERROR_EDGE);
      frame_count[lane] = 0;
    end else begin
      frame_count[lane]++;
    end
  endfunction

  // METADATA ENGINE
  logic auto_insert;
  int insert_percent;
  int pba_gap_percent;
  logic [47:0] next_pba [LANES];
  logic [47:0] planned_pba [logic [63:0]];
  logic [63:0] seed_of [logic [63:0]];
  logic reserved_of [logic [63:0]];
  logic [63:0] history_fp [LANES][$];
  logic [63:0] uninserted [$];

  function automatic void reserve(logic [63:0] fp);
    if (!reserved_of.exists(fp)) begin
      reserved_of[fp] = 1'b1;
      bucket_reserved[key_of(fp)]++;
    end
  endfunction

  function automatic void release_reservation(logic [63:0] fp);
    if (reserved_of.exists(fp)) begin
      reserved_of.delete(fp);
      if (bucket_reserved[key_of(fp)] > 0)
        bucket_reserved[key_of(fp)]--;
    end
  endfunction

  function automatic void push_insert(logic [63:0] fp, logic [47:0] pba, logic race_ok);
    insert_t item;
    item.fp = fp;
    item.pba = pba;
    item.race_ok = race_ok;
    insert_queue.push_back(item);
    bucket_pending[key_of(fp)]++;
  endfunction

  function automatic void metadata_new_block(int lane, logic [63:0] fp);
    logic [47:0] pba;
    if (auto_insert && chance(insert_percent)) begin
      if (planned_pba.exists(fp)) begin
        pba = planned_pba[fp];
      end else begin
        if (chance(pba_gap_percent))
          next_pba[lane] = next_pba[lane] + 48'(1 + below(3));
        pba = next_pba[lane];
        next_pba[lane] = next_pba[lane] + 48'd1;
      end
      push_insert(fp, pba, 1'b0);
      history_fp[lane].push_back(fp);
      if (history_fp[lane].size() > 400)
        void'(history_fp[lane].pop_front());
    end else begin
      release_reservation(fp);
      if (auto_insert && uninserted.size() < 200)
        uninserted.push_back(fp);
    end
  endfunction

  // RECORD PORT
  logic next_record_ready;
  int record_ready_percent;
  logic record_hold;
  logic record_waiting;
  logic [1:0] waiting_lane;
  logic [127:0] waiting_data;
  int records_taken;
  int record_set_edge;         // edge that set md_rec_valid for the record on offer
  logic port_log;
  int port_edges [$];          // md_rec transfers while port_log is set

  function automatic logic core_blocked();
    return now >= core_block_from && now <= core_block_to;
  endfunction

  function automatic void handle_record(int lane, logic [127:0] data);
    record_t expected;
    records_taken++;
    if (queue_watch[lane])
      queue_taken[lane]++;
    if (capture[lane]) begin
      captured_records[lane].push_back(data);
      captured_edges[lane].push_back(record_set_edge);
      return;
    end
    if (expected_records[lane].size() == 0 && open_valid[lane] && idle_limit != 0 && now >= last_retire[lane] + idle_limit)
      close_extent(lane);
    if (expected_records[lane].size() == 0) begin
      fail($sformatf("lane %0d unexpected record: %s", lane, describe(data)));
      return;
    end
    expected = expected_records[lane].pop_front();
    if (data != expected.data) begin
      fail($sformatf("lane %0d record: %s, expected %s", lane, describe(data), describe(expected.data)));
      return;
    end
    seen_records[lane].push_back(data);
    seen_edges[lane].push_back(now);
    seen_set_edges[lane].push_back(record_set_edge);
    if (data[127:126] == 2'b10) begin
      record_latencies[lane].push_back(record_set_edge - expected.block_edge);
      metadata_new_block(lane, data[111:48]);
    end
  endfunction

  function automatic void record_edge();
    logic fire;
    fire = md_rec_valid && md_rec_ready;
    if (md_rec_valid && !record_waiting)
      record_set_edge = now - 1;
    if (fire && port_log)
      port_edges.push_back(now);
    if (now >= core_checks_from) begin
      if (record_waiting && now > core_quiet_to) begin
        if (!md_rec_valid)
          fail("md_rec_valid fell before the record was taken");
        else if (md_rec_lane != waiting_lane || md_rec_data != waiting_data)
          fail("md_rec_lane or md_rec_data changed before the record was taken");
      end
      if (fire) begin
        if (core_blocked())
          fail("md_rec transfer while the core is in reset");
        handle_record(int'(md_rec_lane), md_rec_data);
      end
    end
    record_waiting = now >= core_checks_from && md_rec_valid && !fire;
    waiting_lane = md_rec_lane;
    waiting_data = md_rec_data;
    next_record_ready = !record_hold && now >= core_checks_from && chance(record_ready_percent);
  endfunction

  // INSERT PORT
  insert_t insert_queue [$];
  logic next_insert_valid;
  logic [63:0] next_insert_fp;
  logic [47:0] next_insert_pba;
  logic offer_race_ok;
  int insert_stall_percent;
  logic insert_pause;
  logic insert_flush;
  int filler_remaining;
  logic [63:0] filler_fp;
  logic [47:0] filler_pba;
  int last_insert_edge;
  int insert_edges [$];
  int inserts_taken;
  int insert_ready_low_cycles;

  function automatic logic insert_may_go(insert_t item);
    int key;
    key = key_of(item.fp);
    return item.race_ok || (bucket_busy[key] == 0 && now >= bucket_busy_until[key]);
  endfunction

  function automatic logic in_flight(logic [63:0] fp);
    return (fp_busy.exists(fp) && fp_busy[fp] > 0) || (fp_busy_until.exists(fp) && now < fp_busy_until[fp]);
  endfunction

  function automatic void accept_insert(logic [63:0] fp, logic [47:0] pba);
    int key;
    key = key_of(fp);
    if (bucket_pending[key] > 0)
      bucket_pending[key]--;
    model_insert(fp, pba);
    if (!offer_race_ok && (in_flight(fp) || (last_insert_evicted && in_flight(last_evicted_fp))))
      fail($sformatf("bench: insert %h races a block whose outcome it changes", fp));
    release_reservation(fp);
    last_insert_edge = now;
    insert_edges.push_back(now);
    inserts_taken++;
  endfunction

  function automatic void insert_edge();
    logic fire;
    insert_t item;
    fire = md_ins_valid && md_ins_ready;
    next_insert_valid = md_ins_valid;
    next_insert_fp = md_ins_fp;
    next_insert_pba = md_ins_pba;
    if (now >= core_checks_from && !md_ins_ready && !core_blocked())
      insert_ready_low_cycles++;
    if (fire && now >= core_checks_from) begin
      if (core_blocked())
        fail("md_ins transfer while the core is in reset");
      accept_insert(md_ins_fp, md_ins_pba);
    end
    if (md_ins_valid && !fire && !insert_flush)
      return;
    insert_flush = 1'b0;
    next_insert_valid = 1'b0;
    if (insert_pause || now < core_checks_from)
      return;
    if (insert_queue.size() > 0) begin
      if (chance(insert_stall_percent) || !insert_may_go(insert_queue[0]))
        return;
      item = insert_queue.pop_front();
      next_insert_valid = 1'b1;
      next_insert_fp = item.fp;
      next_insert_pba = item.pba;
      offer_race_ok = item.race_ok;
    end else if (filler_remaining > 0) begin
      filler_remaining--;
      bucket_pending[key_of(filler_fp)]++;
      next_insert_valid = 1'b1;
      next_insert_fp = filler_fp;
      next_insert_pba = filler_pba;
      offer_race_ok = 1'b1;
    end
  endfunction

  // LANE HOSTS
  block_t host_block [LANES];
  logic host_active [LANES];
  logic host_busy [LANES];
  int host_beat [LANES];
  int host_idle [LANES];
  logic host_hold [LANES];
  logic host_random [LANES];
  block_t host_queue [LANES][$];
  logic [255:0] host_data [LANES][MAX_BEATS];
  logic next_tvalid [LANES];
  logic [255:0] next_tdata [LANES];
  logic next_tlast [LANES];
  logic [47:0] next_tuser [LANES];
  int beats_accepted [LANES];
  int stall_cycles [LANES];
  int stall_run [LANES];
  int stall_run_max [LANES];
  int last_host_edge;
  int last_block_edge [LANES];

  // Generator settings
  int duplicate_percent;
  int repeat_percent;
  int run_max;
  int gap_percent;
  int gap_max;
  int bubble_percent;
  int short_percent;
  int long_percent;
  int jump_percent;
  logic [47:0] next_lba [LANES];
  logic [63:0] plan_fp [LANES][$];
  int plan_kind [LANES][$];

  function automatic void fill_random(int lane, logic [63:0] seed, int beats);
    logic [63:0] state;
    state = seed | 64'd1;
    for (int beat = 0; beat < beats; beat++)
      for (int word = 0; word < 4; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        host_data[lane][beat][64*word +: 64] = state;
      end
  endfunction

  // The last eight bytes of beat 15 are chosen so that the block has this fingerprint
  function automatic void fix_fingerprint(int lane, logic [63:0] fp);
    logic [63:0] state;
    logic [63:0] tail;
    state = 64'd0;
    for (int beat = 0; beat < BLOCK_BEATS - 1; beat++)
      state = crc_beat(state, host_data[lane][beat]);
    for (int k = 0; k < beat_bytes - 8; k++)
      state = crc_byte(state, host_data[lane][BLOCK_BEATS - 1][8*k +: 8]);
    tail = state ^ crc_unshift64(fp);
    for (int k = 0; k < 8; k++)
      host_data[lane][BLOCK_BEATS - 1][8*(24 + k) +: 8] = tail[63 - 8*k -: 8];
  endfunction

  function automatic logic [63:0] fresh_fp();
    logic [63:0] fp;
    int key;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      fp = random64();
      key = key_of(fp);
      if (!seed_of.exists(fp) && bucket_count(key) + bucket_reserved[key] < WAYS && bucket_quiet(key)
          && bucket_busy[key] == 0) begin
        seed_of[fp] = random64();
        return fp;
      end
    end
    fail("bench: no free bucket for a new fingerprint");
    return fp;
  endfunction

  function automatic logic duplicate_ok(logic [63:0] fp);
    return present(fp) && bucket_quiet(key_of(fp));
  endfunction

  function automatic logic repeat_ok(logic [63:0] fp);
    int key;
    key = key_of(fp);
    return !present(fp) && bucket_quiet(key) && bucket_count(key) + bucket_reserved[key] < WAYS;
  endfunction

  function automatic void plan_refill(int lane);
    int roll;
    int source;
    int start;
    int length;
    int index;
    if (chance(jump_percent))
      next_lba[lane] = random48();
    roll = below(100);
    if (roll < duplicate_percent) begin
      source = below(LANES);
      if (history_fp[source].size() > 0) begin
        start = below(history_fp[source].size());
        length = 1 + below(run_max);
        for (int i = start; i < history_fp[source].size() && i < start + length; i++) begin
          plan_fp[lane].push_back(history_fp[source][i]);
          plan_kind[lane].push_back(PLAN_DUPLICATE);
        end
      end
    end else if (roll < duplicate_percent + repeat_percent && uninserted.size() > 0) begin
      index = below(uninserted.size());
      plan_fp[lane].push_back(uninserted[index]);
      plan_kind[lane].push_back(PLAN_REPEAT);
      uninserted.delete(index);
    end
    if (plan_fp[lane].size() == 0) begin
      length = 1 + below(run_max);
      for (int i = 0; i < length; i++) begin
        plan_fp[lane].push_back(64'd0);
        plan_kind[lane].push_back(PLAN_FRESH);
      end
    end
  endfunction

  function automatic block_t random_block(int lane);
    block_t block;
    logic [63:0] fp;
    int kind;
    block = '0;
    block.idle = (gap_max > 0 && chance(gap_percent)) ? 16'(below(gap_max + 1)) : 16'd0;
    block.bubbles = chance(bubble_percent);
    block.seed = random64();
    block.lba = random48();
    if (chance(short_percent)) begin
      block.beats = 8'(1 + below(BLOCK_BEATS - 1));
      block.tlast_at = block.beats - 8'd1;
      return block;
    end
    if (chance(long_percent)) begin
      block.beats = 8'(BLOCK_BEATS + 1 + below(MAX_BEATS - BLOCK_BEATS - 1));
      block.tlast_at = chance(20) ? 8'hFF : block.beats - 8'd1;
      return block;
    end
    if (plan_fp[lane].size() == 0)
      plan_refill(lane);
    fp = plan_fp[lane].pop_front();
    kind = plan_kind[lane].pop_front();
    if (kind == PLAN_DUPLICATE && !duplicate_ok(fp))
      kind = PLAN_FRESH;
    if (kind == PLAN_REPEAT && !repeat_ok(fp))
      kind = PLAN_FRESH;
    if (kind == PLAN_FRESH)
      fp = fresh_fp();
    if (kind != PLAN_DUPLICATE)
      reserve(fp);
    block.fp = fp;
    block.seed = seed_of[fp];
    block.lba = next_lba[lane];
    next_lba[lane] = next_lba[lane] + 48'd1;
    block.beats = 8'(BLOCK_BEATS);
    block.tlast_at = 8'(BLOCK_BEATS - 1);
    block.good = 1'b1;
    return block;
  endfunction

  function automatic void host_load(int lane, block_t block);
    host_block[lane] = block;
    host_active[lane] = 1'b1;
    host_beat[lane] = 0;
    host_idle[lane] = int'(block.idle);
    fill_random(lane, block.seed, int'(block.beats));
    host_busy[lane] = block.good;
    if (block.good) begin
      fix_fingerprint(lane, block.fp);
      bucket_busy[key_of(block.fp)]++;
      fp_busy[block.fp] = fp_busy.exists(block.fp) ? fp_busy[block.fp] + 1 : 1;
    end
  endfunction

  function automatic void host_end(int lane);
    int key;
    host_active[lane] = 1'b0;
    if (host_busy[lane]) begin
      key = key_of(host_block[lane].fp);
      if (bucket_busy[key] > 0)
        bucket_busy[key]--;
      bucket_busy_until[key] = now + 16;
      if (fp_busy.exists(host_block[lane].fp) && fp_busy[host_block[lane].fp] > 0)
        fp_busy[host_block[lane].fp]--;
      fp_busy_until[host_block[lane].fp] = now + 16;
      host_busy[lane] = 1'b0;
    end
    last_host_edge = now;
    last_block_edge[lane] = now;
  endfunction

  function automatic void host_edge(int lane);
    logic accepted;
    logic [47:0] noise;
    block_t block;
    accepted = lane_tvalid[lane] && lane_tready[lane];
    next_tvalid[lane] = lane_tvalid[lane];
    next_tdata[lane] = lane_tdata[lane];
    next_tlast[lane] = lane_tlast[lane];
    next_tuser[lane] = lane_tuser[lane];
    if (lane_tvalid[lane] && !lane_tready[lane]) begin
      stall_cycles[lane]++;
      stall_run[lane]++;
      if (stall_run[lane] > stall_run_max[lane])
        stall_run_max[lane] = stall_run[lane];
    end else begin
      stall_run[lane] = 0;
    end

    // Accepted beat
    if (accepted && now >= core_checks_from) begin
      if (core_blocked())
        fail($sformatf("lane %0d accepted a beat while the core is in reset", lane));
      else if (now >= core_block_from && now < lane_open_edge)
        fail($sformatf("lane %0d accepted a beat %0d cycles before the table clear can end", lane, lane_open_edge - now));
      if (now >= core_block_from && now <= status_not_ready_edge)
        fail($sformatf("lane %0d accepted a beat before STATUS.ready", lane));
      if (now >= core_block_from && lane_first_accept == NEVER)
        lane_first_accept = now;
      if (queue_watch[lane] && frame_count[lane] == 0 && !frame_discard[lane])
        check_queue_room(lane);
      beats_accepted[lane]++;
      frame_beat(lane, lane_tdata[lane], lane_tlast[lane], lane_tuser[lane]);
      host_beat[lane]++;
      if (host_beat[lane] >= int'(host_block[lane].beats))
        host_end(lane);
    end
    if (lane_tvalid[lane] && !accepted)
      return;

    // Next beat
    if (!host_active[lane] && !host_hold[lane] && now >= core_checks_from) begin
      if (host_queue[lane].size() > 0) begin
        block = host_queue[lane].pop_front();
        host_load(lane, block);
      end else if (host_random[lane]) begin
        host_load(lane, random_block(lane));
      end
    end
    next_tvalid[lane] = 1'b0;
    if (!host_active[lane])
      return;
    if (host_idle[lane] > 0) begin
      host_idle[lane]--;
      return;
    end
    if (host_block[lane].bubbles && host_beat[lane] > 0 && chance(30))
      return;
    noise = random48();
    next_tvalid[lane] = 1'b1;
    next_tdata[lane] = host_data[lane][host_beat[lane]];
    next_tlast[lane] = host_beat[lane] == int'(host_block[lane].tlast_at);
    next_tuser[lane] = host_beat[lane] == 0 ? host_block[lane].lba : noise;
  endfunction

  // CORE RESET MODEL
  function automatic void model_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      frame_count[lane] = 0;
      frame_discard[lane] = 1'b0;
      open_valid[lane] = 1'b0;
      last_retire[lane] = now;
      expected_records[lane].delete();
      captured_records[lane].delete();
      captured_edges[lane].delete();
      history_fp[lane].delete();
      plan_fp[lane].delete();
      plan_kind[lane].delete();
    end
    for (int key = 0; key < KEYS; key++) begin
      for (int way = 0; way < WAYS; way++) begin
        table_valid[key][way] = 1'b0;
        table_tag[key][way] = '0;
        table_pba[key][way] = '0;
        table_age[key][way] = '0;
      end
      bucket_changed[key] = LONG_AGO;
      bucket_pending[key] = 0;
      bucket_busy[key] = 0;
      bucket_busy_until[key] = 0;
      bucket_reserved[key] = 0;
    end
    fp_busy.delete();
    fp_busy_until.delete();
    for (int lane = 0; lane < LANES; lane++)
      if (host_busy[lane]) begin
        bucket_busy[key_of(host_block[lane].fp)]++;
        fp_busy[host_block[lane].fp] = fp_busy.exists(host_block[lane].fp) ? fp_busy[host_block[lane].fp] + 1 : 1;
      end
    for (int slice = 0; slice < SLICES; slice++) begin
      insert_count[slice] = 16'd0;
      confirm_mode[slice] = 1'b0;
      confirm_keys[slice].delete();
      confirm_fps[slice].delete();
    end
    foreach (insert_queue[i])
      bucket_pending[key_of(insert_queue[i].fp)]++;
    fp_changed.delete();
    reserved_of.delete();
    uninserted.delete();
    insert_flush = 1'b1;
    model_clear_counters();
  endfunction

  // OUTPUT CHECKS
  function automatic void check_core_outputs();
    logic unknown;
    unknown = $isunknown(md_rec_valid) || $isunknown(md_rec_lane) || $isunknown(md_rec_data)
              || $isunknown(md_ins_ready) || $isunknown(scan_out);
    for (int lane = 0; lane < LANES; lane++)
      unknown = unknown || $isunknown(lane_tready[lane]);
    if (unknown)
      fail("unknown value on a core-domain output");
  endfunction

  always @(posedge core_clk) begin
    if (now == core_reset_apply)
      model_core_reset();
    if (now == control_default_apply)
      idle_limit = DEFAULT_IDLE_LIMIT;
    if (now >= core_checks_from)
      check_core_outputs();
    for (int lane = 0; lane < LANES; lane++)
      host_edge(lane);
    record_edge();
    insert_edge();
    idle_tick();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tvalid[lane] <= next_tvalid[lane];
      lane_tdata[lane] <= next_tdata[lane];
      lane_tlast[lane] <= next_tlast[lane];
      lane_tuser[lane] <= next_tuser[lane];
    end
    md_rec_ready <= next_record_ready;
    md_ins_valid <= next_insert_valid;
    md_ins_fp <= next_insert_fp;
    md_ins_pba <= next_insert_pba;
    if (now >= watchdog_limit)
      fail("watchdog expired");
    if (now > wait_deadline)
      fail($sformatf("timed out waiting for %s", wait_reason));
    if (now >= watchdog_limit || now > wait_deadline || errors >= 20)
      finish_bench();
  end

  // AXI4-LITE MASTER
  axi_request_t axi_requests [$];
  int axi_next_id;
  logic axi_done [int];
  logic axi_dropped [int];
  logic [31:0] axi_result [int];
  logic [1:0] axi_status [int];
  int axi_accept_edge [int];
  int axi_valid_edge [int];        // bvalid or rvalid set
  int axi_response_edge [int];
  int axi_write_slot;
  int axi_read_slot;
  int axi_pair_write;
  int axi_wait_id [$];
  logic axi_wait_write [$];
  int axi_bready_percent;
  int axi_rready_percent;
  int axi_bready_hold;
  int axi_rready_hold;
  logic axi_abort;
  int axi_late_responses;
  logic axi_b_waiting;
  logic axi_r_waiting;
  logic [1:0] axi_b_waiting_resp;
  logic [1:0] axi_r_waiting_resp;
  logic [31:0] axi_r_waiting_data;

  function automatic logic reg_blocked();
    return now >= reg_block_from && now <= reg_block_to;
  endfunction

  function automatic void axi_response(logic write, logic [31:0] data, logic [1:0] resp);
    int id;
    if (axi_wait_id.size() == 0) begin
      if (axi_late_responses > 0 && now < reg_block_from) begin
        axi_late_responses--;
        return;
      end
      fail($sformatf("AXI4-Lite %s response with no transaction", write ? "write" : "read"));
      return;
    end
    id = axi_wait_id.pop_front();
    if (axi_wait_write.pop_front() != write) begin
      fail("AXI4-Lite response on the wrong channel");
      return;
    end
    axi_result[id] = data;
    axi_status[id] = resp;
    axi_response_edge[id] = now;
    axi_done[id] = 1'b1;
  endfunction

  // bvalid is set at W, rvalid one reg_clk edge after the read address transfer
  function automatic void response_timing(logic write);
    int id;
    int expected;
    id = -1;
    foreach (axi_wait_id[i])
      if (id < 0 && axi_wait_write[i] == write)
        id = axi_wait_id[i];
    if (id < 0)
      return;
    axi_valid_edge[id] = now - 2;
    expected = axi_accept_edge[id] + (write ? 0 : RVALID_EDGES);
    if (now - 2 != expected)
      fail($sformatf("%s set at %0d for a transfer at %0d, expected at %0d", write ? "bvalid" : "rvalid",
                     now - 2, axi_accept_edge[id], expected));
  endfunction

  always @(posedge reg_clk) begin
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;
    axi_request_t request;
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    b_fire = axi_bvalid && axi_bready;
    r_fire = axi_rvalid && axi_rready;

    // Checks
    if (now >= reg_checks_from) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp}))
        fail("unknown value on an AXI4-Lite output");
      if ((aw_fire || w_fire || ar_fire || b_fire || r_fire) && reg_blocked())
        fail("AXI4-Lite transfer while the register block is in reset");
      if (now > reg_quiet_to) begin
        if (axi_b_waiting && (!axi_bvalid || axi_bresp != axi_b_waiting_resp))
          fail("bvalid or bresp changed before the response was taken");
        if (axi_r_waiting && (!axi_rvalid || axi_rresp != axi_r_waiting_resp || axi_rdata != axi_r_waiting_data))
          fail("rvalid, rresp or rdata changed before the response was taken");
      end
      if (aw_fire != w_fire)
        fail("AW and W accepted in different cycles");
      if (aw_fire && ar_fire)
        fail("a write and a read accepted in one cycle");
      if ((aw_fire || ar_fire) && ((axi_bvalid && !b_fire) || (axi_rvalid && !r_fire)))
        fail("a transaction accepted while a response waits");
      if (now > reg_quiet_to && axi_bvalid && !axi_b_waiting)
        response_timing(1'b1);
      if (now > reg_quiet_to && axi_rvalid && !axi_r_waiting)
        response_timing(1'b0);
    end
    axi_b_waiting = now >= reg_checks_from && axi_bvalid && !b_fire;
    axi_r_waiting = now >= reg_checks_from && axi_rvalid && !r_fire;
    axi_b_waiting_resp = axi_bresp;
    axi_r_waiting_resp = axi_rresp;
    axi_r_waiting_data = axi_rdata;

    // Handshakes
    if (aw_fire && axi_write_slot >= 0) begin
      axi_wait_id.push_back(axi_write_slot);
      axi_wait_write.push_back(1'b1);
      axi_accept_edge[axi_write_slot] = now;
      axi_write_slot = -1;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end
    if (ar_fire && axi_read_slot >= 0) begin
      if (axi_pair_write >= 0 && !axi_accept_edge.exists(axi_pair_write))
        fail("the read of a write and read pair was taken before the write");
      axi_wait_id.push_back(axi_read_slot);
      axi_wait_write.push_back(1'b0);
      axi_accept_edge[axi_read_slot] = now;
      axi_read_slot = -1;
      axi_pair_write = -1;
      axi_arvalid <= 1'b0;
    end
    if (b_fire && now >= reg_checks_from)
      axi_response(1'b1, 32'd0, axi_bresp);
    if (r_fire && now >= reg_checks_from)
      axi_response(1'b0, axi_rdata, axi_rresp);

    // Register reset drops everything in flight
    if (axi_abort) begin
      axi_late_responses = axi_wait_id.size();
      while (axi_wait_id.size() > 0) begin
        axi_dropped[axi_wait_id[0]] = 1'b1;
        axi_done[axi_wait_id.pop_front()] = 1'b1;
        void'(axi_wait_write.pop_front());
      end
      if (axi_write_slot >= 0) begin
        axi_dropped[axi_write_slot] = 1'b1;
        axi_done[axi_write_slot] = 1'b1;
      end
      if (axi_read_slot >= 0) begin
        axi_dropped[axi_read_slot] = 1'b1;
        axi_done[axi_read_slot] = 1'b1;
      end
      axi_write_slot = -1;
      axi_read_slot = -1;
      axi_pair_write = -1;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_abort = 1'b0;
    end

    // New request
    if (axi_write_slot < 0 && axi_read_slot < 0 && axi_requests.size() > 0 && now >= reg_checks_from
        && (axi_wait_id.size() == 0 || axi_requests[0].eager)) begin
      request = axi_requests.pop_front();
      if (request.write) begin
        axi_awaddr <= request.addr;
        axi_wdata <= request.data;
        axi_wstrb <= request.strb;
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        axi_write_slot = request.id;
        if (request.paired && axi_requests.size() > 0) begin
          axi_pair_write = request.id;
          request = axi_requests.pop_front();
          axi_araddr <= request.addr;
          axi_arvalid <= 1'b1;
          axi_read_slot = request.id;
        end
      end else begin
        axi_araddr <= request.addr;
        axi_arvalid <= 1'b1;
        axi_read_slot = request.id;
      end
    end

    // Response ready
    if (axi_bready_hold > 0) begin
      axi_bready_hold--;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= now >= reg_checks_from && chance(axi_bready_percent);
    end
    if (axi_rready_hold > 0) begin
      axi_rready_hold--;
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= now >= reg_checks_from && chance(axi_rready_percent);
    end
  end

  // PROGRAM TASKS
  // The per-cycle block ends the run when the deadline passes
  task automatic step(int limit, string what);
    wait_deadline = limit;
    wait_reason = what;
    @(negedge core_clk);
    wait_deadline = NEVER;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic int axi_post(logic write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                   logic paired, logic eager);
    axi_request_t request;
    request.write = write;
    request.paired = paired;
    request.eager = eager;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.id = axi_next_id;
    axi_next_id++;
    axi_done[request.id] = 1'b0;
    axi_dropped[request.id] = 1'b0;
    axi_requests.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(int id);
    int limit;
    limit = now + 4000;
    while (!axi_done[id])
      step(limit, "an AXI4-Lite response");
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    int id;
    id = axi_post(1'b1, addr, data, strb, 1'b0, 1'b0);
    axi_wait(id);
    resp = axi_status[id];
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = axi_post(1'b0, addr, 32'd0, 4'd0, 1'b0, 1'b0);
    axi_wait(id);
    data = axi_result[id];
    resp = axi_status[id];
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("%s: read of %h gave response %0d", what, addr, resp));
    else if (data != expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic check_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] expected, string what);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp != expected)
      fail($sformatf("%s: write of %h to %h gave response %0d, expected %0d", what, data, addr, resp, expected));
  endtask

  function automatic logic [11:0] lane_register(int lane, int index);
    return 12'h100 + 12'(lane * 32 + index * 4);
  endfunction

  function automatic logic [11:0] slice_register(int slice, int index);
    return 12'h200 + 12'(slice * 16 + index * 4);
  endfunction

  task automatic write_control(logic [31:0] value);
    check_write(REG_CONTROL, value, 4'hF, OKAY, "CONTROL");
    model_control = value[3:0];
  endtask

  task automatic write_idle_limit(logic [31:0] value);
    check_write(REG_IDLE_LIMIT, value, 4'hF, OKAY, "IDLE_LIMIT");
    model_idle_limit = value[15:0];
    idle_limit = int'(value[15:0]);
  endtask

  task automatic command(logic flush, logic clear);
    check_write(REG_COMMAND, {30'd0, clear, flush}, 4'hF, OKAY, "COMMAND");
    if (flush)
      model_flush();
    if (clear)
      model_clear_counters();
  endtask

  // Poll STATUS until ready. A lane must not have accepted a beat before a read said not ready.
  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0] resp;
    int id;
    int limit;
    limit = now + 3000;
    forever begin
      id = axi_post(1'b0, REG_STATUS, 32'd0, 4'd0, 1'b0, 1'b0);
      axi_wait(id);
      data = axi_result[id];
      resp = axi_status[id];
      if (resp != OKAY)
        fail($sformatf("STATUS read gave response %0d", resp));
      if (data[0])
        break;
      status_not_ready_edge = axi_response_edge[id] - STATUS_SAMPLE_LAG;
      if (lane_first_accept <= status_not_ready_edge)
        fail($sformatf("a lane accepted a beat at cycle %0d before STATUS.ready", lane_first_accept));
      if (now > limit) begin
        fail("STATUS.ready never rose");
        finish_bench();
      end
    end
  endtask

  function automatic void note_core_assert();
    insert_queue.delete();
    filler_remaining = 0;
    core_block_from = now + 1 + CORE_RESET_EDGES;
    core_block_to = NEVER;
    core_reset_apply = core_block_from;
    core_quiet_to = NEVER;
    lane_open_edge = NEVER;
    lane_first_accept = NEVER;
    status_not_ready_edge = LONG_AGO;
  endfunction

  function automatic void note_core_release();
    core_block_to = now + CORE_RESET_EDGES;
    core_quiet_to = core_block_to + 2;
    lane_open_edge = now + 1 + READY_DELAY;
  endfunction

  function automatic int next_reg_edge();
    return (now + 1) % 2 == 1 ? now + 1 : now + 2;
  endfunction

  function automatic void note_reg_assert();
    reg_block_from = next_reg_edge() + 2 * REG_RESET_EDGES;
    reg_block_to = NEVER;
    reg_quiet_to = NEVER;
    control_default_apply = reg_block_from + 1;
    axi_abort = 1'b1;
    model_control = 4'd0;
    model_idle_limit = 16'(DEFAULT_IDLE_LIMIT);
  endfunction

  function automatic void note_reg_release();
    reg_block_to = next_reg_edge();
    reg_quiet_to = reg_block_to + 2 * REG_RESET_EDGES + 2;
  endfunction

  task automatic reset_offset(logic immediate);
    if (!immediate) begin
      @(posedge core_clk);
      #(period_ns * (0.1 + 0.8 * real'(below(1000)) / 1000.0));
    end
  endtask

  task automatic pulse_core_reset(int cycles, logic immediate);
    reset_offset(immediate);
    core_rst_n = 1'b0;
    note_core_assert();
    #(period_ns * cycles);
    core_rst_n = 1'b1;
    note_core_release();
  endtask

  task automatic pulse_reg_reset(int reg_cycles, logic immediate);
    reset_offset(immediate);
    reg_rst_n = 1'b0;
    note_reg_assert();
    #(2.0 * period_ns * reg_cycles);
    reg_rst_n = 1'b1;
    note_reg_release();
  endtask

  task automatic pulse_both_resets(logic immediate);
    reset_offset(immediate);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    note_core_assert();
    note_reg_assert();
    #(period_ns * CORE_RESET_MIN);
    core_rst_n = 1'b1;
    note_core_release();
    #(period_ns * (2 * REG_RESET_MIN - CORE_RESET_MIN));
    reg_rst_n = 1'b1;
    note_reg_release();
  endtask

  // Blocks and inserts for directed tests
  function automatic logic [63:0] test_fp(int key);
    logic [63:0] fp;
    logic [63:0] tag;
    do begin
      tag = random64();
      fp = fp_of(key, tag[53:0]);
    end while (seed_of.exists(fp));
    seed_of[fp] = random64();
    return fp;
  endfunction

  // An empty bucket, kept away from the generator
  function automatic int take_bucket(int slice);
    int key;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      key = slice * BUCKETS + below(BUCKETS);
      if (bucket_count(key) == 0 && bucket_reserved[key] == 0 && bucket_quiet(key) && bucket_busy[key] == 0) begin
        bucket_reserved[key] = WAYS;
        return key;
      end
    end
    fail("bench: no empty bucket");
    return 0;
  endfunction

  function automatic void push_block(int lane, logic [63:0] fp, logic [47:0] lba, int idle, logic bubbles);
    block_t block;
    block = '0;
    block.fp = fp;
    block.seed = seed_of.exists(fp) ? seed_of[fp] : random64();
    block.lba = lba;
    block.beats = 8'(BLOCK_BEATS);
    block.tlast_at = 8'(BLOCK_BEATS - 1);
    block.idle = 16'(idle);
    block.good = 1'b1;
    block.bubbles = bubbles;
    host_queue[lane].push_back(block);
  endfunction

  function automatic void push_bad_block(int lane, int beats, int tlast_at, logic bubbles);
    block_t block;
    block = '0;
    block.seed = random64();
    block.lba = random48();
    block.beats = 8'(beats);
    block.tlast_at = 8'(tlast_at);
    block.bubbles = bubbles;
    host_queue[lane].push_back(block);
  endfunction

  // A lone tlast ends a discard left by a block without one
  task automatic resync_framing();
    for (int lane = 0; lane < LANES; lane++)
      if (frame_discard[lane] || frame_count[lane] != 0)
        push_bad_block(lane, 1, 0, 1'b0);
    wait_quiet();
  endtask

  function automatic logic hosts_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (host_active[lane] || host_queue[lane].size() > 0 || host_random[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic expectations_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (expected_records[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_hosts();
    int limit;
    limit = now + 40000;
    while (!hosts_idle())
      step(limit, "the lane hosts");
  endtask

  task automatic settle();
    int limit;
    limit = now + 400000;
    while (insert_queue.size() > 0 || md_ins_valid || filler_remaining > 0)
      step(limit, "inserts to be taken");
    while (now <= last_insert_edge + INSERT_MARGIN)
      @(negedge core_clk);
  endtask

  // An open extent that will close on its own within a short IDLE_LIMIT
  function automatic logic idle_close_due();
    for (int lane = 0; lane < LANES; lane++)
      if (!capture[lane] && open_valid[lane] && idle_limit != 0 && idle_limit <= 1024)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_quiet();
    int limit;
    wait_hosts();
    settle();
    while (now <= last_host_edge + 64)
      @(negedge core_clk);
    limit = now + 20000;
    while (!expectations_empty() || idle_close_due())
      step(limit, "expected records");
    wait_cycles(16);
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++)
      host_random[lane] = 1'b0;
  endtask

  task automatic start_traffic();
    for (int lane = 0; lane < LANES; lane++)
      host_random[lane] = 1'b1;
  endtask

  task automatic check_counters(string what);
    logic [11:0] addresses [$];
    int unsigned expected [$];
    string names [$];
    logic [31:0] data;
    logic [1:0] resp;
    int results;
    int fastest;
    int slowest;
    for (int lane = 0; lane < LANES; lane++) begin
      addresses = {addresses, lane_register(lane, LANE_BLOCKS), lane_register(lane, LANE_HITS),
                   lane_register(lane, LANE_MISSES), lane_register(lane, LANE_RECORDS),
                   lane_register(lane, LANE_FRAME_ERRORS)};
      expected = {expected, model_blocks[lane], model_hits[lane], model_misses[lane], model_records[lane], model_frame_errors[lane]};
      names = {names, $sformatf("LANE_BLOCKS %0d", lane), $sformatf("LANE_HITS %0d", lane),
               $sformatf("LANE_MISSES %0d", lane), $sformatf("LANE_RECORDS %0d", lane),
               $sformatf("LANE_FRAME_ERRORS %0d", lane)};
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      addresses = {addresses, slice_register(slice, SLICE_INSERTS), slice_register(slice, SLICE_EVICTIONS)};
      expected = {expected, model_inserts[slice], model_evictions[slice]};
      names = {names, $sformatf("SLICE_INSERTS %0d", slice), $sformatf("SLICE_EVICTIONS %0d", slice)};
    end
    foreach (addresses[i]) begin
      axil_read(addresses[i], data, resp);
      if (resp != OKAY || data != expected[i])
        fail($sformatf("%s %s reads %0d, response %0d, expected %0d", what, names[i], data, resp, expected[i]));
    end

    // Every lane's maximum lies within three arbitration losses of the uncontended round trip
    fastest = NEVER;
    slowest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      axil_read(lane_register(lane, LANE_RT_MAX), data, resp);
      results = int'(model_hits[lane] + model_misses[lane]);
      if (resp != OKAY || (results == 0 ? data != 0 : (data == 0 || data > RT_CONTENDED_LIMIT)))
        fail($sformatf("%s LANE_RT_MAX %0d reads %0d, response %0d, after %0d results", what, lane, data, resp, results));
      if (results > 0) begin
        fastest = int'(data) < fastest ? int'(data) : fastest;
        slowest = int'(data) > slowest ? int'(data) : slowest;
      end
    end
    if (slowest > 0 && slowest - fastest > LANES - 1)
      fail($sformatf("%s LANE_RT_MAX spans %0d to %0d cycles over the lanes", what, fastest, slowest));
  endtask

  task automatic finish_test();
    stop_traffic();
    record_hold = 1'b0;
    record_ready_percent = 100;
    insert_stall_percent = 0;
    insert_pause = 1'b0;
    wait_quiet();
    command(1'b1, 1'b0);
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (open_valid[lane])
        fail($sformatf("bench: lane %0d extent still open after the flush", lane));
      if (expected_records[lane].size() > 0)
        fail($sformatf("lane %0d: %0d records never arrived", lane, expected_records[lane].size()));
    end
    check_counters("final");
    check_read(REG_STATUS, 32'h1, "STATUS when idle");
    note($sformatf("%0d good blocks, %0d records, %0d inserts taken", good_blocks, records_taken, inserts_taken));
  endtask

  // SETUP
  // Traffic and port settings that every test starts from
  function automatic void default_settings();
    for (int lane = 0; lane < LANES; lane++) begin
      host_hold[lane] = 1'b0;
      host_random[lane] = 1'b0;
      capture[lane] = 1'b0;
      queue_watch[lane] = 1'b0;
    end
    record_ready_percent = 100;
    record_hold = 1'b0;
    insert_stall_percent = 0;
    insert_pause = 1'b0;
    filler_remaining = 0;
    auto_insert = 1'b0;
    insert_percent = 90;
    pba_gap_percent = 10;
    duplicate_percent = 40;
    repeat_percent = 5;
    run_max = 8;
    gap_percent = 0;
    gap_max = 0;
    bubble_percent = 0;
    short_percent = 0;
    long_percent = 0;
    jump_percent = 10;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    axi_bready_hold = 0;
    axi_rready_hold = 0;
  endfunction

  task automatic initialize();
    errors = 0;
    watchdog_limit = 60000;
    wait_deadline = NEVER;
    wait_reason = "";
    core_checks_from = 1 + CORE_RESET_EDGES;
    reg_checks_from = 1 + 2 * REG_RESET_EDGES;
    core_block_from = core_checks_from;
    core_block_to = NEVER;
    core_reset_apply = -1;
    core_quiet_to = NEVER;
    lane_open_edge = NEVER;
    lane_first_accept = NEVER;
    status_not_ready_edge = LONG_AGO;
    reg_block_from = reg_checks_from;
    reg_block_to = NEVER;
    reg_quiet_to = NEVER;
    control_default_apply = -1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    md_rec_ready = 1'b0;
    md_ins_valid = 1'b0;
    md_ins_fp = '0;
    md_ins_pba = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    beat_bytes = 32;
    build_crc_table();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tdata[lane] = '0;
      lane_tuser[lane] = '0;
      lane_tvalid[lane] = 1'b0;
      lane_tlast[lane] = 1'b0;
      host_block[lane] = '0;
      host_active[lane] = 1'b0;
      host_busy[lane] = 1'b0;
      host_beat[lane] = 0;
      host_idle[lane] = 0;
      beats_accepted[lane] = 0;
      stall_cycles[lane] = 0;
      stall_run[lane] = 0;
      stall_run_max[lane] = 0;
      last_block_edge[lane] = 0;
      queue_taken[lane] = 0;
      queue_peak[lane] = LONG_AGO;
      good_parity[lane][0] = 0;
      good_parity[lane][1] = 0;
    end
    last_host_edge = 0;
    good_blocks = 0;
    records_taken = 0;
    record_waiting = 1'b0;
    record_set_edge = 0;
    port_log = 1'b0;
    error_watch = 1'b0;
    insert_flush = 1'b0;
    offer_race_ok = 1'b0;
    filler_fp = '0;
    filler_pba = '0;
    last_insert_edge = LONG_AGO;
    inserts_taken = 0;
    insert_ready_low_cycles = 0;
    idle_limit = DEFAULT_IDLE_LIMIT;
    model_control = 4'd0;
    model_idle_limit = 16'(DEFAULT_IDLE_LIMIT);
    axi_next_id = 0;
    axi_write_slot = -1;
    axi_read_slot = -1;
    axi_pair_write = -1;
    axi_abort = 1'b0;
    axi_late_responses = 0;
    axi_b_waiting = 1'b0;
    axi_r_waiting = 1'b0;
    default_settings();
    model_core_reset();
    insert_flush = 1'b0;
  endtask

  // Both resets are low from time zero. Outputs are judged once the reset registers have acted.
  task automatic power_up();
    wait_cycles(12);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    note_core_release();
    note_reg_release();
    wait_ready();
  endtask

  // TESTS
  function automatic logic [63:0] fresh_fp_in(int slice);
    logic [63:0] fp;
    for (int attempt = 0; attempt < 100; attempt++) begin
      fp = fresh_fp();
      if (int'(fp[63:62]) == slice)
        return fp;
      seed_of.delete(fp);
    end
    fail("bench: no new fingerprint in the slice");
    return fp;
  endfunction

  function automatic logic [63:0] new_block_fp();
    logic [63:0] fp;
    fp = fresh_fp();
    reserve(fp);
    return fp;
  endfunction

  // Sustained load: four lanes at a beat per cycle, metadata engine always ready
  task automatic test_workload();
    int start_blocks;
    int blocks;
    int figure;
    watchdog_limit = now + 30000;
    auto_insert = 1'b1;
    insert_percent = 90;
    duplicate_percent = 45;
    repeat_percent = 5;
    run_max = 12;
    next_lba[0] = 48'hFFFF_FFFF_FF80;
    next_pba[1] = 48'hFFFF_FFFF_FFA0;
    start_traffic();
    wait_cycles(640);

    // Measurement window
    for (int lane = 0; lane < LANES; lane++)
      stall_cycles[lane] = 0;
    start_blocks = good_blocks;
    wait_cycles(WINDOW_CYCLES);
    blocks = good_blocks - start_blocks;
    figure = blocks * 1000 / WINDOW_CYCLES;
    $display("FIGURE blocks_per_kcycle %0d", figure);
    if (figure != 250)
      fail($sformatf("%0d blocks in %0d cycles, below full rate", blocks, WINDOW_CYCLES));
    for (int lane = 0; lane < LANES; lane++)
      if (stall_cycles[lane] != 0)
        fail($sformatf("lane %0d stalled for %0d cycles at full rate", lane, stall_cycles[lane]));

  endtask

  // Staggered lanes, so that no two probes meet at a slice and no two records meet at the port
  task automatic test_round_trip();
    logic [31:0] data;
    logic [1:0] resp;
    int largest;
    int trips [LANES];
    watchdog_limit = now + 16000;
    for (int lane = 0; lane < LANES; lane++) begin
      record_latencies[lane].delete();
      for (int i = 0; i < 12; i++)
        push_block(lane, fresh_fp(), next_lba[lane] + 48'(i), i == 0 ? 4 * lane + 1 : 0, 1'b0);
    end
    wait_quiet();

    largest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      axil_read(lane_register(lane, LANE_RT_MAX), data, resp);
      if (resp != OKAY)
        fail($sformatf("LANE_RT_MAX %0d response %0d", lane, resp));
      trips[lane] = int'(data);
      if (trips[lane] > largest)
        largest = trips[lane];
    end
    $display("FIGURE probe_round_trip_cycles %0d", largest);

    for (int lane = 0; lane < LANES; lane++) begin
      if (trips[lane] != RT_LIMIT)
        fail($sformatf("lane %0d uncontended round trip reads %0d, expected %0d", lane, trips[lane], RT_LIMIT));
      if (record_latencies[lane].size() != 12)
        fail($sformatf("lane %0d gave %0d new-block records, expected 12", lane, record_latencies[lane].size()));
      foreach (record_latencies[lane][i])
        if (record_latencies[lane][i] != RECORD_VALID_EDGE)
          fail($sformatf("lane %0d miss set md_rec_valid at L + %0d, expected L + %0d",
                         lane, record_latencies[lane][i], RECORD_VALID_EDGE));
      if (record_latencies[lane].size() > 0)
        note($sformatf("lane %0d round trip %0d, md_rec_valid at L + %0d", lane, trips[lane], record_latencies[lane][0]));
    end

    record_rate();
  endtask

  // Case record_rate. Four lanes in step at full rate, each alternating a hit
  // that opens an extent and a miss that closes it, so that eight records
  // meet at the port every 32 cycles. The lanes must never stall and every
  // record must arrive. Then md_rec_ready is held low over a backlog, and on
  // release the five records beyond the queues leave on consecutive edges and
  // the queues drain at four records in seven cycles.
  task automatic record_rate();
    localparam int PAIRS = 16;
    localparam int BACKLOG = 12;
    logic [63:0] stored [LANES][$];
    logic [63:0] all [$];
    int start;
    int first_records;
    int records;
    int span;
    int drained;
    int limit;
    auto_insert = 1'b1;
    insert_percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      stored[lane] = plan_store(PAIRS, random48(), -1, -1);
      all = {all, stored[lane]};
    end
    store_all(all);
    insert_percent = 0;

    // Peak rate
    for (int lane = 0; lane < LANES; lane++) begin
      stall_cycles[lane] = 0;
      for (int i = 0; i < PAIRS; i++) begin
        push_block(lane, stored[lane][i], random48(), 0, 1'b0);
        push_block(lane, new_block_fp(), random48(), 0, 1'b0);
      end
    end
    first_records = records_taken;
    start = now;
    wait_hosts();
    span = now - start;
    wait_quiet();
    records = records_taken - first_records;
    if (records != 2 * LANES * PAIRS)
      fail($sformatf("record_rate: %0d records for %0d blocks", records, 2 * LANES * PAIRS));
    for (int lane = 0; lane < LANES; lane++)
      if (stall_cycles[lane] != 0)
        fail($sformatf("record_rate: lane %0d stalled %0d cycles with md_rec_ready high", lane, stall_cycles[lane]));
    note($sformatf("record_rate: %0d records from four lanes at full rate in %0d cycles", records, span));

    // Backlog
    record_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < BACKLOG; i++)
        push_block(lane, new_block_fp(), random48(), 0, 1'b0);
    wait_hosts();
    wait_cycles(64);
    port_edges.delete();
    port_log = 1'b1;
    record_hold = 1'b0;
    limit = now + 400;
    while (port_edges.size() < LANES * BACKLOG)
      step(limit, "the record backlog");
    port_log = 1'b0;
    for (int i = 1; i < RECORD_OUTPUT_PLACES; i++)
      if (port_edges[i] != port_edges[i - 1] + 1)
        fail($sformatf("record_rate: record %0d of a backlog left %0d cycles after the one before",
                       i, port_edges[i] - port_edges[i - 1]));
    drained = LANES * BACKLOG - RECORD_OUTPUT_PLACES - 1;
    span = port_edges[LANES * BACKLOG - 1] - port_edges[RECORD_OUTPUT_PLACES];
    if (span > (drained * RECORD_LOOP + RECORD_LOOP_PLACES - 1) / RECORD_LOOP_PLACES + RECORD_LOOP)
      fail($sformatf("record_rate: %0d records of a backlog took %0d cycles after the first %0d",
                     drained, span, RECORD_OUTPUT_PLACES + 1));
    note($sformatf("record_rate: backlog of %0d records, the last %0d in %0d cycles",
                   LANES * BACKLOG, drained, span));
    wait_quiet();
  endtask

  // Eviction of a valid way, inserts of one bucket back to back, a probe meeting an insert
  task automatic test_evict();
    int slice;
    int key;
    logic [63:0] tags [6];
    watchdog_limit = now + 150000;
    slice = below(SLICES);

    // Four ways, then a fifth tag
    key = take_bucket(slice);
    for (int i = 0; i < 5; i++)
      tags[i] = test_fp(key);
    for (int i = 0; i < 4; i++)
      push_insert(tags[i], random48(), 1'b0);
    settle();
    push_insert(tags[4], random48(), 1'b0);
    settle();
    if (present(tags[0]) || !present(tags[4]))
      fail("bench: eviction case not set up");
    wait_cycles(200);
    for (int i = 0; i < 5; i++)
      push_block(0, tags[i], random48(), 0, 1'b0);
    wait_hosts();

    // Two tags back to back into the last free way
    key = take_bucket(slice);
    for (int i = 0; i < 5; i++)
      tags[i] = test_fp(key);
    for (int i = 0; i < 3; i++)
      push_insert(tags[i], random48(), 1'b0);
    settle();
    insert_edges.delete();
    push_insert(tags[3], random48(), 1'b0);
    push_insert(tags[4], random48(), 1'b0);
    settle();
    if (insert_edges.size() != 2 || insert_edges[1] != insert_edges[0] + 1)
      fail("bench: the two inserts were not taken in consecutive cycles");
    if (present(tags[0]) || !present(tags[3]) || !present(tags[4]))
      fail("bench: back-to-back case not set up");
    for (int i = 0; i < 5; i++)
      push_block(1, tags[i], random48(), 0, 1'b0);

    // One tag twice back to back
    key = take_bucket(slice);
    tags[0] = test_fp(key);
    push_insert(tags[0], random48(), 1'b0);
    push_insert(tags[0], random48(), 1'b0);
    settle();
    push_block(2, tags[0], random48(), 0, 1'b0);

    // Two evictions back to back in a full bucket
    key = take_bucket(slice);
    for (int i = 0; i < 6; i++)
      tags[i] = test_fp(key);
    for (int i = 0; i < 4; i++)
      push_insert(tags[i], random48(), 1'b0);
    settle();
    push_insert(tags[4], random48(), 1'b0);
    push_insert(tags[5], random48(), 1'b0);
    settle();
    if (present(tags[0]) || present(tags[1]) || !present(tags[4]) || !present(tags[5]))
      fail("bench: double eviction case not set up");
    for (int i = 0; i < 6; i++)
      push_block(3, tags[i], random48(), 0, 1'b0);
    wait_quiet();

    probe_insert_sweep(slice);
    probe_insert_exact();

    // The sweeps below leave extents open for long stretches
    wait_quiet();
    command(1'b1, 1'b0);
    wait_quiet();
    write_idle_limit(32'd0);
    victim_sweep();
    insert_drain_sweep();
    queued_probe_sweep();
    wait_quiet();
    command(1'b1, 1'b0);
    wait_quiet();
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));
  endtask

  // The same fingerprint with every tag bit inverted
  function automatic logic [63:0] inverse_fp(logic [63:0] fp);
    logic [63:0] inverse;
    inverse = {fp[63:62], ~fp[61:8], fp[7:0]};
    seed_of[inverse] = random64();
    return inverse;
  endfunction

  // Every ordered pair of ways as the oldest and the next oldest, in every
  // slice. Rewriting the four tags in the wanted order sets their ages.
  task automatic victim_sweep();
    logic [63:0] ways [WAYS];
    logic [63:0] victims [$];
    logic [63:0] keepers [$];
    logic [63:0] probes [$];
    int order [$];
    int key;
    for (int slice = 0; slice < SLICES; slice++)
      for (int oldest = 0; oldest < WAYS; oldest++)
        for (int next = 0; next < WAYS; next++) begin
          if (next == oldest)
            continue;
          key = take_bucket(slice);
          foreach (ways[way]) begin
            ways[way] = test_fp(key);
            push_insert(ways[way], random48(), 1'b0);
          end
          order = {oldest, next};
          for (int way = 0; way < WAYS; way++)
            if (way != oldest && way != next)
              order.push_back(way);
          foreach (order[i])
            push_insert(ways[order[i]], random48(), 1'b0);
          probes.push_back(test_fp(key));
          push_insert(probes[$], random48(), 1'b0);
          victims.push_back(ways[oldest]);
          for (int way = 0; way < WAYS; way++)
            if (way != oldest)
              keepers.push_back(ways[way]);
        end
    settle();
    foreach (victims[i])
      if (present(victims[i]) || !present(probes[i]))
        fail("bench: victim case not set up");
    probes = {probes, victims, keepers};
    foreach (probes[i])
      push_block(i % LANES, probes[i], random48(), 0, 1'b0);
    wait_hosts();
  endtask

  // An insert that reaches a slice while the pending queue still holds the
  // inserts before it, at a sweep of spacings and with no probe near. The
  // older tags of its bucket and the tags queued before it must all survive.
  task automatic insert_drain_sweep();
    logic [63:0] older [$];
    logic [63:0] probes [$];
    logic [63:0] burst [$];
    logic [63:0] target;
    int keys [$];
    int length;
    int spacing;
    int base;
    int limit;
    for (int slice = 0; slice < SLICES; slice++)
      for (int trial = 0; trial < 24; trial++) begin
        keys.push_back(take_bucket(slice));
        for (int i = 0; i < 3; i++) begin
          older.push_back(test_fp(keys[$]));
          push_insert(older[$], random48(), 1'b0);
        end
      end
    settle();

    foreach (keys[i]) begin
      length = 1 + i % 3;
      spacing = 1 + (i / 3) % 8;
      burst.delete();
      for (int j = 0; j < length; j++)
        burst.push_back(test_fp(take_bucket(keys[i] / BUCKETS)));
      target = test_fp(keys[i]);
      base = now;
      foreach (burst[j])
        push_insert(burst[j], random48(), 1'b0);
      while (now < base + length - 1 + spacing)
        @(negedge core_clk);
      push_insert(target, random48(), 1'b0);
      limit = now + 200;
      while (!present(target))
        step(limit, "the insert after a burst");
      wait_cycles(24);
      probes = {probes, burst, target};
    end
    settle();
    probes = {probes, older};
    foreach (probes[i])
      push_block(i % LANES, probes[i], random48(), 0, 1'b0);
    wait_hosts();
  endtask

  // Probes that must find their tags in the pending queue. A stream of
  // inserts of one tag keeps the slice busy, so the queue does not drain
  // until the probes are done. The queue tail moves by QUEUE_STEP entries a
  // round, so that every way of the probed bucket meets every queue entry.
  task automatic queued_probe_sweep();
    logic [63:0] targets [WAYS];
    logic [63:0] inverses [WAYS];
    logic [63:0] pad_fp;
    int key;
    int limit;
    for (int slice = 0; slice < SLICES; slice++) begin
      filler_fp = test_fp(take_bucket(slice));
      filler_pba = random48();
      pad_fp = test_fp(take_bucket(slice));
      for (int round = 0; round < QUEUE_ROUNDS; round++) begin

        // Lone inserts, each drained before the next
        for (int i = 0; i < QUEUE_STEP - 1 - WAYS; i++) begin
          push_insert(pad_fp, random48(), 1'b0);
          wait_cycles(8);
        end
        wait_cycles(16);

        // One stream entry, then one entry in each way of a new bucket
        key = take_bucket(slice);
        foreach (targets[way]) begin
          targets[way] = test_fp(key);
          inverses[way] = inverse_fp(targets[way]);
        end
        push_insert(filler_fp, filler_pba, 1'b0);
        foreach (targets[way])
          push_insert(targets[way], random48(), 1'b0);
        filler_remaining = NEVER;
        limit = now + 400;
        while (!present(targets[WAYS - 1]))
          step(limit, "the queued inserts");
        wait_cycles(INSERT_MARGIN + 1);
        foreach (targets[way])
          push_block(way, targets[way], random48(), 0, 1'b0);
        wait_hosts();
        wait_cycles(20);

        // Inverted tags evict the ways in order and overwrite their entries in place
        foreach (inverses[way])
          push_insert(inverses[way], random48(), 1'b0);
        limit = now + 400;
        while (!present(inverses[WAYS - 1]))
          step(limit, "the inverted inserts");
        foreach (targets[way])
          if (present(targets[way]) || !present(inverses[way]))
            fail("bench: queued probe case not set up");
        wait_cycles(INSERT_MARGIN + 1);
        foreach (targets[way]) begin
          push_block(way, inverses[way], random48(), 0, 1'b0);
          push_block(way, targets[way], random48(), 0, 1'b0);
        end
        wait_hosts();
        wait_cycles(20);
        filler_remaining = 0;
      end
    end
    settle();
  endtask

  // The insert is taken at a sweep of offsets from the block's last beat. Either
  // outcome is legal for one offset, but a later insert must never turn a miss into a hit.
  task automatic probe_insert_sweep(int slice);
    int offsets [$];
    logic hits [$];
    logic [63:0] swept [$];
    logic [63:0] fp;
    logic [47:0] pba;
    logic [47:0] lba;
    int base;
    int limit;
    logic hit;
    logic seen_hit;
    logic seen_miss;
    capture[0] = 1'b1;
    for (int offset = -20; offset <= 6; offset++) begin
      fp = test_fp(take_bucket(slice));
      pba = random48();
      lba = random48();
      captured_records[0].delete();
      insert_edges.delete();
      base = now;
      while (now < base + 60) begin
        if (now == base + 24)
          push_block(0, fp, lba, 0, 1'b0);
        if (now == base + 39 + offset)
          push_insert(fp, pba, 1'b1);
        @(negedge core_clk);
      end
      command(1'b1, 1'b0);
      limit = now + 200;
      while (captured_records[0].size() == 0)
        step(limit, "the swept block's record");
      wait_cycles(20);
      hit = captured_records[0][0] == extent_record(lba, pba, 1);
      if (captured_records[0].size() != 1 || (!hit && captured_records[0][0] != block_record(lba, fp)))
        fail($sformatf("probe against an insert at offset %0d: %0d records, first %s",
                       offset, captured_records[0].size(), describe(captured_records[0][0])));
      if (hit)
        model_hits[0]++;
      else
        model_misses[0]++;
      model_records[0]++;
      if (insert_edges.size() == 1)
        offsets.push_back(insert_edges[0] - last_block_edge[0]);
      else
        fail("bench: swept insert not taken once");
      hits.push_back(hit);
      swept.push_back(fp);
    end
    capture[0] = 1'b0;

    seen_hit = 1'b0;
    seen_miss = 1'b0;
    foreach (hits[i]) begin
      if (i > 0 && offsets[i] <= offsets[i - 1])
        fail("bench: sweep offsets out of order");
      if (hits[i] && seen_miss)
        fail($sformatf("insert %0d cycles after the last beat hit, an earlier one missed", offsets[i]));
      seen_hit = seen_hit || hits[i];
      seen_miss = seen_miss || !hits[i];
    end
    if (!seen_hit || !seen_miss)
      fail("probe and insert sweep did not cross over");
    foreach (hits[i])
      if (i > 0 && hits[i - 1] && !hits[i])
        note($sformatf("an insert taken %0d cycles after the last beat is the first one the probe misses", offsets[i]));

    // Every swept insert holds afterwards
    settle();
    foreach (swept[i])
      if (i % 4 == 0)
        push_block(i / 4 % LANES, swept[i], random48(), 0, 1'b0);
    wait_hosts();
  endtask

  // Case probe_after_insert. With the insert path idle and one lane alone at
  // the slice, the probe must see an insert taken at or before the block's
  // last beat and miss one taken an edge later. Every slice is checked.
  task automatic probe_insert_exact();
    logic [63:0] fp;
    logic [47:0] pba;
    logic [47:0] lba;
    logic [127:0] first;
    logic hit;
    int lane;
    int base;
    int limit;
    int taken;
    wait_quiet();
    command(1'b1, 1'b0);
    wait_quiet();
    for (int slice = 0; slice < SLICES; slice++) begin
      lane = slice;
      capture[lane] = 1'b1;
      for (int offset = -4; offset <= 2; offset++) begin
        fp = test_fp(take_bucket(slice));
        pba = random48();
        lba = random48();
        captured_records[lane].delete();
        insert_edges.delete();
        base = now;
        while (now < base + 60) begin
          if (now == base + 24)
            push_block(lane, fp, lba, 0, 1'b0);
          if (now == base + 39 + offset)
            push_insert(fp, pba, 1'b1);
          @(negedge core_clk);
        end
        command(1'b1, 1'b0);
        limit = now + 200;
        while (captured_records[lane].size() == 0)
          step(limit, "the probed block's record");
        wait_cycles(20);

        // Outcome decided by the insert's offset from the last beat
        if (insert_edges.size() != 1) begin
          fail("bench: probed insert not taken once");
          taken = offset;
        end else begin
          taken = insert_edges[0] - last_block_edge[lane];
        end
        if (taken != offset)
          fail($sformatf("bench: insert planned %0d edges after the last beat was taken %0d edges after it", offset, taken));
        first = captured_records[lane][0];
        hit = first == extent_record(lba, pba, 1);
        if (captured_records[lane].size() != 1 || (!hit && first != block_record(lba, fp)))
          fail($sformatf("probe_after_insert in slice %0d at offset %0d: %0d records, first %s",
                         slice, offset, captured_records[lane].size(), describe(first)));
        else if (hit != (taken <= INSERT_SEEN_LAST))
          fail($sformatf("probe_after_insert in slice %0d: an insert taken %0d edges after the last beat was %s",
                         slice, taken, hit ? "seen" : "missed"));
        if (hit)
          model_hits[lane]++;
        else
          model_misses[lane]++;
        model_records[lane]++;
      end
      capture[lane] = 1'b0;
    end
  endtask

  // Counters against the model, reads and clears in the cycle of an increment
  task automatic test_counters();
    int parity_lanes;
    watchdog_limit = now + 30000;
    auto_insert = 1'b1;
    insert_percent = 85;
    gap_percent = 40;
    gap_max = 21;
    bubble_percent = 20;
    short_percent = 4;
    long_percent = 3;

    // One eviction in every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      int key;
      key = take_bucket(slice);
      for (int i = 0; i < 5; i++)
        push_insert(test_fp(key), random48(), 1'b0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      good_parity[lane][0] = 0;
      good_parity[lane][1] = 0;
    end
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    wait_quiet();
    parity_lanes = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (good_parity[lane][0] > 0 && good_parity[lane][1] > 0)
        parity_lanes++;
    if (parity_lanes != LANES)
      fail("bench: blocks did not end on both reg_clk phases in every lane");
    check_counters("after traffic");

    gap_percent = 0;
    bubble_percent = 0;
    short_percent = 0;
    long_percent = 0;
    resync_framing();
    increment_read_sweep(1, LANE_BLOCKS, 24);
    increment_read_sweep(3, LANE_RECORDS, 35);
    wait_quiet();
    command(1'b0, 1'b1);
    check_counters("after a clear");
    clear_sweep();
    read_tear_stream();
  endtask

  // A miss on one lane at 24 offsets from a counter read. The read must hold
  // the increment exactly when it falls at or before its sample point.
  task automatic increment_read_sweep(int lane, int index, int read_at);
    string name;
    int steps [$];
    int previous;
    int base;
    int id;
    int limit;
    int increment;
    int sample;
    name = index == LANE_BLOCKS ? "LANE_BLOCKS" : "LANE_RECORDS";
    for (int shift = 0; shift < 24; shift++) begin
      while (now % 2 != 0)
        @(negedge core_clk);
      previous = index == LANE_BLOCKS ? model_blocks[lane] : model_records[lane];
      seen_set_edges[lane].delete();
      base = now;
      id = -1;
      while (now < base + read_at + 26) begin
        if (now == base + shift)
          push_block(lane, new_block_fp(), random48(), 0, 1'b0);
        if (now == base + read_at)
          id = axi_post(1'b0, lane_register(lane, index), 32'd0, 4'd0, 1'b0, 1'b0);
        @(negedge core_clk);
      end
      axi_wait(id);
      limit = now + 200;
      while (seen_set_edges[lane].size() == 0)
        step(limit, "the record of a sweep block");
      if (index == LANE_BLOCKS)
        increment = last_block_edge[lane] + BLOCKS_EDGE;
      else
        increment = seen_set_edges[lane][0] - RECORDS_BEFORE_VALID;
      sample = axi_valid_edge.exists(id) ? axi_valid_edge[id] - READ_SAMPLE_LAG : NEVER;
      if (axi_status[id] != OKAY)
        fail($sformatf("%s read response %0d", name, axi_status[id]));
      else if (axi_result[id] != previous + 32'(increment <= sample))
        fail($sformatf("%s reads %0d with rvalid set at %0d and an increment at %0d, expected %0d",
                       name, axi_result[id], axi_valid_edge[id], increment, previous + 32'(increment <= sample)));
      steps.push_back(int'(axi_result[id]) - previous);
    end
    sweep_check(steps, 1, $sformatf("a %s read in the cycle of an increment", name));
  endtask

  // A clear acts on exactly one edge, so an increment one edge after it counts
  task automatic clear_sweep();
    int steps [$];
    logic [31:0] data;
    logic [1:0] resp;
    int base;
    int id;
    int increment;
    for (int shift = 0; shift < 24; shift++) begin
      while (now % 2 != 0)
        @(negedge core_clk);
      base = now;
      id = -1;
      while (now < base + 50) begin
        if (now == base + shift)
          push_block(2, new_block_fp(), random48(), 0, 1'b0);
        if (now == base + 24)
          id = axi_post(1'b1, REG_COMMAND, 32'h2, 4'hF, 1'b0, 1'b0);
        @(negedge core_clk);
      end
      axi_wait(id);
      wait_cycles(20);
      axil_read(lane_register(2, LANE_BLOCKS), data, resp);
      if (resp != OKAY || data > 1)
        fail($sformatf("LANE_BLOCKS reads %0d after a clear around its increment", data));
      steps.push_back(int'(data));
      increment = last_block_edge[2] + BLOCKS_EDGE;
      if (data != 32'(increment > axi_accept_edge[id] + COMMAND_LATENCY))
        fail($sformatf("LANE_BLOCKS reads %0d after a clear taken at %0d and an increment at %0d",
                       data, axi_accept_edge[id], increment));
    end
    sweep_check(steps, 0, "a clear in the cycle of an increment");
    wait_quiet();
    command(1'b0, 1'b1);
    check_counters("after the clear sweep");
  endtask

  // The value must change once across the sweep, in the given direction
  function automatic void sweep_check(int steps [$], int first, string what);
    int changes;
    changes = 0;
    foreach (steps[i])
      if (i > 0 && steps[i] != steps[i - 1])
        changes++;
    if (changes != 1 || steps[0] != first)
      fail($sformatf("%s: sweep gave %p", what, steps));
  endfunction

  // Case read_tear. A stream of one-beat blocks makes LANE_FRAME_ERRORS of
  // every lane count once a cycle past 1,024. Each read must give the count at
  // its sample point exactly, so a word taken over two edges shows, and some
  // reads must see a carry into bit 6 or above while they are in flight.
  task automatic read_tear_stream();
    localparam int BEATS = 1100;
    localparam int CARRY_BIT = 6;
    int unsigned first [LANES];
    int unsigned earlier;
    int unsigned later;
    int unsigned expected;
    int sample;
    int id;
    int lane;
    int reads;
    int carries;
    int limit;
    wait_quiet();
    for (int index = 0; index < LANES; index++) begin
      error_edges[index].delete();
      first[index] = model_frame_errors[index];
      for (int i = 0; i < BEATS; i++)
        push_bad_block(index, 1, 0, 1'b0);
    end
    error_watch = 1'b1;
    reads = 0;
    carries = 0;
    lane = 0;
    limit = now + BEATS + 1000;
    while (!hosts_idle() && now < limit) begin
      id = axi_post(1'b0, lane_register(lane, LANE_FRAME_ERRORS), 32'd0, 4'd0, 1'b0, 1'b0);
      axi_wait(id);
      sample = axi_valid_edge.exists(id) ? axi_valid_edge[id] - READ_SAMPLE_LAG : NEVER;
      expected = first[lane];
      earlier = first[lane];
      later = first[lane];
      foreach (error_edges[lane][i]) begin
        if (error_edges[lane][i] <= sample)
          expected++;
        if (error_edges[lane][i] <= sample - 3)
          earlier++;
        if (error_edges[lane][i] <= sample + READ_SAMPLE_LAG)
          later++;
      end
      if (axi_status[id] != OKAY || axi_result[id] != expected)
        fail($sformatf("LANE_FRAME_ERRORS %0d reads %h, response %0d, expected %h with rvalid set at %0d",
                       lane, axi_result[id], axi_status[id], expected, sample + READ_SAMPLE_LAG));
      if (((earlier ^ later) >> CARRY_BIT) != 0)
        carries++;
      reads++;
      lane = (lane + 1) % LANES;
      wait_cycles(below(6));
    end
    error_watch = 1'b0;
    if (carries == 0)
      fail("bench: no counter read met a carry into bit 6");
    note($sformatf("read_tear: %0d reads of counters stepping every cycle, %0d with a carry into bit 6 or above in flight",
                   reads, carries));
    wait_quiet();
  endtask

  // Core reset alone in mid-traffic, at its minimum length
  task automatic test_core_reset();
    logic [63:0] first_fp;
    logic [47:0] first_pba;
    logic [31:0] data;
    logic [1:0] resp;
    int id;
    int limit;
    int pending;
    int assert_edge;
    int previous;
    watchdog_limit = now + 30000;
    auto_insert = 1'b1;
    record_ready_percent = 60;
    insert_stall_percent = 20;
    start_traffic();
    wait_cycles(700);

    // Lane 0 in mid-block, records and inserts in flight
    for (int i = 0; i < 4; i++)
      push_insert(new_block_fp(), random48(), 1'b0);
    limit = now + 200;
    while (!(host_active[0] && host_block[0].good && host_beat[0] == 7))
      step(limit, "lane 0 in mid-block");
    pending = 0;
    for (int lane = 0; lane < LANES; lane++)
      pending += expected_records[lane].size();
    note($sformatf("core reset with %0d records and %0d inserts in flight", pending, insert_queue.size() + md_ins_valid));
    previous = last_block_edge[0];
    pulse_core_reset(CORE_RESET_MIN, 1'b1);

    // Every port in the first cycle after the reset
    first_fp = new_block_fp();
    first_pba = random48();
    push_insert(first_fp, first_pba, 1'b0);
    record_ready_percent = 100;
    insert_stall_percent = 0;
    id = axi_post(1'b0, lane_register(0, LANE_BLOCKS), 32'd0, 4'd0, 1'b0, 1'b0);
    axi_wait(id);
    if (axi_status[id] != OKAY || axi_result[id] != 0)
      fail($sformatf("LANE_BLOCKS right after a core reset reads %0d, response %0d", axi_result[id], axi_status[id]));
    wait_ready();

    // The resumed block is short
    limit = now + 400;
    while (last_block_edge[0] == previous)
      step(limit, "lane 0 to finish its block");
    wait_cycles(40);
    if (model_frame_errors[0] < 1)
      fail("bench: lane 0 did not resume in mid-block");
    check_read(lane_register(0, LANE_FRAME_ERRORS), model_frame_errors[0], "frame errors after resuming in mid-block");

    // The insert taken right after the reset holds
    limit = now + 2000;
    while (!present(first_fp))
      step(limit, "the first insert after the reset");
    wait_cycles(INSERT_MARGIN + 8);
    push_block(1, first_fp, random48(), 0, 1'b0);
    wait_cycles(300);

    // Counters read 0 and STATUS not ready while the core is held in reset
    reset_offset(1'b0);
    core_rst_n = 1'b0;
    note_core_assert();
    assert_edge = now;
    wait_cycles(12);
    for (int lane = 0; lane < LANES; lane++)
      check_read(lane_register(lane, LANE_BLOCKS), 32'd0, "LANE_BLOCKS during core reset");
    for (int slice = 0; slice < SLICES; slice++)
      check_read(slice_register(slice, SLICE_INSERTS), 32'd0, "SLICE_INSERTS during core reset");
    axil_read(REG_STATUS, data, resp);
    if (resp != OKAY || data[0])
      fail($sformatf("STATUS reads %h during core reset", data));
    while (now < assert_edge + 120)
      @(negedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    note_core_release();
    wait_ready();
    wait_cycles(400);
    reset_insert_sweep();
  endtask

  // A burst of inserts fills the skid buffer, the router and the hops when the
  // core reset comes, at a sweep of offsets. None of them may reach a slice.
  task automatic reset_insert_sweep();
    logic [63:0] fps [$];
    int base;
    int taken;
    stop_traffic();
    auto_insert = 1'b0;
    wait_quiet();
    for (int offset = 1; offset <= 12; offset++) begin
      fps.delete();
      for (int i = 0; i < 10; i++) begin
        fps.push_back(new_block_fp());
        push_insert(fps[i], random48(), 1'b0);
      end
      base = now;
      taken = inserts_taken;
      while (now < base + offset)
        @(negedge core_clk);
      pulse_core_reset(CORE_RESET_MIN, 1'b1);
      wait_ready();
      if (inserts_taken == taken)
        fail("bench: no insert was taken before the core reset");
      wait_cycles(40);
      for (int slice = 0; slice < SLICES; slice++)
        check_read(slice_register(slice, SLICE_INSERTS), 32'd0, "SLICE_INSERTS after a core reset with inserts in flight");
      foreach (fps[i])
        push_block(i % LANES, fps[i], random48(), 0, 1'b0);
      wait_quiet();
    end
  endtask

  // Register reset alone during AXI4-Lite and lane traffic
  task automatic test_reg_reset();
    int id;
    int limit;
    int lane3_beats;
    watchdog_limit = now + 20000;
    auto_insert = 1'b1;
    gap_percent = 30;
    gap_max = 12;
    write_idle_limit(32'h3000);
    start_traffic();
    wait_cycles(300);
    write_control(32'h8);
    wait_cycles(60);

    // A read waits for its response when the reset comes
    axi_rready_hold = 20;
    id = axi_post(1'b0, lane_register(0, LANE_BLOCKS), 32'd0, 4'd0, 1'b0, 1'b0);
    limit = now + 200;
    while (!axi_accept_edge.exists(id))
      step(limit, "the read to be taken");
    wait_cycles(6);
    lane3_beats = beats_accepted[3];
    pulse_reg_reset(REG_RESET_MIN, 1'b0);
    check_read(REG_CONTROL, 32'd0, "CONTROL read in the first cycle after a register reset");
    if (!axi_dropped[id])
      fail("the read in flight at the register reset was answered");
    check_read(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), "IDLE_LIMIT after a register reset");
    limit = now + 200;
    while (beats_accepted[3] == lane3_beats)
      step(limit, "lane 3 to resume once lane_stop is back at its default");
    wait_cycles(300);

    // A write waits for its response when the reset comes
    axi_bready_hold = 20;
    id = axi_post(1'b1, REG_IDLE_LIMIT, 32'h2000, 4'hF, 1'b0, 1'b0);
    limit = now + 200;
    while (!axi_accept_edge.exists(id))
      step(limit, "the write to be taken");
    wait_cycles(4);
    pulse_reg_reset(REG_RESET_MIN, 1'b0);
    check_write(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), 4'hF, OKAY, "IDLE_LIMIT write in the first cycle after a register reset");
    if (!axi_dropped[id])
      fail("the write in flight at the register reset was answered");
    check_read(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), "IDLE_LIMIT after the second register reset");
    check_read(REG_CONTROL, 32'd0, "CONTROL after the second register reset");
    wait_cycles(300);
  endtask

  // Both resets together and alone, from random traffic and during a command transfer
  task automatic test_reset_both();
    watchdog_limit = now + 40000;
    auto_insert = 1'b1;
    record_ready_percent = 80;
    insert_stall_percent = 10;
    gap_percent = 20;
    gap_max = 10;
    start_traffic();
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(100 + below(300));
      case (trial % 3)
        0: pulse_both_resets(1'b0);
        1: pulse_core_reset(CORE_RESET_MIN, 1'b0);
        default: pulse_reg_reset(REG_RESET_MIN, 1'b0);
      endcase
      if (trial % 3 != 1) begin
        check_read(REG_CONTROL, 32'd0, "CONTROL after a register reset");
        check_read(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), "IDLE_LIMIT after a register reset");
      end
      if (trial % 3 != 2)
        wait_ready();
    end

    stop_traffic();
    record_ready_percent = 100;
    insert_stall_percent = 0;
    wait_quiet();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 6; offset++)
        command_reset_trial(kind, offset);
    start_traffic();
    wait_cycles(400);
  endtask

  // kind 0: core reset, 1: register reset, 2: both
  task automatic command_reset_trial(int kind, int offset);
    logic [31:0] data;
    logic [1:0] resp;
    int id;
    int limit;
    for (int lane = 0; lane < LANES; lane++)
      push_block(lane, new_block_fp(), random48(), 0, 1'b0);
    wait_quiet();
    id = axi_post(1'b1, REG_COMMAND, 32'h2, 4'hF, 1'b0, 1'b0);
    limit = now + 200;
    while (!axi_accept_edge.exists(id))
      step(limit, "the COMMAND write to be taken");
    wait_cycles(offset);
    case (kind)
      0: pulse_core_reset(CORE_RESET_MIN, 1'b1);
      1: pulse_reg_reset(REG_RESET_MIN, 1'b1);
      default: pulse_both_resets(1'b1);
    endcase
    axi_wait(id);
    if (kind == 0 && (axi_dropped[id] || axi_status[id] != OKAY))
      fail("COMMAND write lost to a core reset alone");
    if (kind != 1) begin
      wait_ready();
      check_counters($sformatf("after a core reset %0d cycles into a command", offset));
    end else begin
      axil_read(lane_register(0, LANE_BLOCKS), data, resp);
      if (resp != OKAY)
        fail($sformatf("LANE_BLOCKS read response %0d", resp));
      if (data == 0)
        model_clear_counters();
      note($sformatf("register reset %0d cycles into a counter clear: counters %s", offset, data == 0 ? "cleared" : "kept"));
      check_counters($sformatf("after a register reset %0d cycles into a command", offset));
    end
  endtask

  // Fill a bucket across the wrap of the slice's 16-bit insert count
  task automatic test_age_wrap();
    int slice;
    int key;
    logic [63:0] fills [4];
    logic [63:0] newer [2];
    watchdog_limit = now + 600000;
    slice = below(SLICES);
    filler_fp = test_fp(take_bucket(slice));
    filler_pba = random48();
    key = take_bucket(slice);
    filler_remaining = 65533;
    settle();
    if (insert_count[slice] != 16'd65533)
      fail("bench: insert count not at 65533");

    // Ages 65533, 65534, 65535 and 0, then two more tags
    for (int i = 0; i < 4; i++) begin
      fills[i] = test_fp(key);
      push_insert(fills[i], random48(), 1'b0);
    end
    for (int i = 0; i < 2; i++) begin
      newer[i] = test_fp(key);
      push_insert(newer[i], random48(), 1'b0);
    end
    settle();
    if (present(fills[0]) || present(fills[1]) || !present(fills[2]) || !present(fills[3]))
      fail("bench: age wrap case not set up");
    wait_cycles(100);
    for (int i = 0; i < 4; i++)
      push_block(i, fills[i], random48(), 0, 1'b0);
    push_block(0, newer[0], random48(), 0, 1'b0);
    push_block(1, newer[1], random48(), 0, 1'b0);
  endtask

  // Stored blocks with planned PBAs, for the extent tests
  function automatic fp_queue_t plan_store(int count, logic [47:0] first_pba, int gap_after, int slice);
    logic [63:0] fp;
    fp_queue_t fps;
    for (int i = 0; i < count; i++) begin
      fp = slice < 0 ? new_block_fp() : fresh_fp_in(slice);
      reserve(fp);
      planned_pba[fp] = first_pba + 48'(i) + ((gap_after >= 0 && i >= gap_after) ? 48'd1 : 48'd0);
      fps.push_back(fp);
    end
    return fps;
  endfunction

  task automatic store_all(logic [63:0] fps [$]);
    foreach (fps[i])
      push_block(i % LANES, fps[i], random48(), 0, 1'b0);
    wait_quiet();
    foreach (fps[i])
      if (!present(fps[i]))
        fail("bench: stored block missing from the table");
  endtask

  task automatic expect_seen(int lane, logic [127:0] records [$], string what);
    if (seen_records[lane].size() != records.size()) begin
      fail($sformatf("%s: lane %0d gave %0d records, expected %0d", what, lane, seen_records[lane].size(), records.size()));
      return;
    end
    foreach (records[i])
      if (seen_records[lane][i] != records[i])
        fail($sformatf("%s: record %0d is %s, expected %s", what, i, describe(seen_records[lane][i]), describe(records[i])));
  endtask

  task automatic test_extent();
    logic [63:0] run [$];
    logic [63:0] gapped [$];
    logic [63:0] split [$];
    logic [63:0] wrapped [$];
    logic [63:0] all [$];
    logic [127:0] records [$];
    logic [47:0] run_pba;
    logic [47:0] gap_pba;
    logic [47:0] split_pba;
    logic [47:0] lba;
    logic [47:0] gap_lba;
    logic [47:0] split_lba;
    watchdog_limit = now + 40000;
    auto_insert = 1'b1;
    insert_percent = 100;
    write_idle_limit(32'd0);

    // Store every block once
    run_pba = random48();
    gap_pba = random48();
    split_pba = random48();
    run = plan_store(300, run_pba, -1, -1);
    gapped = plan_store(10, gap_pba, 5, -1);
    split = plan_store(6, split_pba, -1, -1);
    wrapped = plan_store(4, 48'hFFFF_FFFF_FFFE, -1, -1);
    all = {run, gapped, split, wrapped};
    store_all(all);

    // 300 contiguous hits, a PBA gap, an LBA gap, and a run across the 48-bit wrap
    lba = random48();
    gap_lba = random48();
    split_lba = random48();
    foreach (run[i])
      push_block(0, run[i], lba + 48'(i), 0, 1'b0);
    foreach (gapped[i])
      push_block(1, gapped[i], gap_lba + 48'(i), 0, 1'b0);
    foreach (split[i])
      push_block(1, split[i], split_lba + 48'(i) + (i >= 3 ? 48'd1 : 48'd0), 0, 1'b0);
    foreach (wrapped[i])
      push_block(1, wrapped[i], 48'hFFFF_FFFF_FFFE + 48'(i), 0, 1'b0);
    seen_records[0].delete();
    seen_records[1].delete();
    wait_quiet();
    command(1'b1, 1'b0);
    wait_quiet();
    records = {extent_record(lba, run_pba, 255), extent_record(lba + 48'd255, run_pba + 48'd255, 45)};
    expect_seen(0, records, "300 contiguous hits");
    records = {extent_record(gap_lba, gap_pba, 5), extent_record(gap_lba + 48'd5, gap_pba + 48'd6, 5),
               extent_record(split_lba, split_pba, 3), extent_record(split_lba + 48'd4, split_pba + 48'd3, 3),
               extent_record(48'hFFFF_FFFF_FFFE, 48'hFFFF_FFFF_FFFE, 4)};
    expect_seen(1, records, "runs with a PBA gap, an LBA gap and a wrap");

    flush_hit_sweep();
    idle_close_checks();
  endtask

  // Every lane holds an extent of one hit and takes a second contiguous hit
  // near a flush. A flush before the hit retires splits the pair, a flush
  // after it (or in the same cycle) closes both blocks in one extent.
  task automatic flush_hit_sweep();
    logic [63:0] pairs [LANES][$];
    logic [63:0] all [$];
    logic [47:0] pba [LANES][6];
    logic [47:0] lba [LANES][6];
    int offsets [$];
    logic joined [$];
    int hit_edge [LANES];
    int target [LANES];
    int base;
    int flush_id;
    logic [127:0] first;
    int order [$];
    int best;
    logic seen_split;

    for (int lane = 0; lane < LANES; lane++)
      for (int trial = 0; trial < 6; trial++) begin
        pba[lane][trial] = random48();
        pairs[lane] = {pairs[lane], plan_store(2, pba[lane][trial], -1, lane)};
        lba[lane][trial] = random48();
      end
    for (int lane = 0; lane < LANES; lane++)
      all = {all, pairs[lane]};
    store_all(all);

    for (int lane = 0; lane < LANES; lane++)
      capture[lane] = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      base = now;
      for (int lane = 0; lane < LANES; lane++)
        target[lane] = base + 80 - 12 + 4 * trial + lane;
      flush_id = -1;
      while (now < base + 140) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (now == target[lane] - 57)
            push_block(lane, pairs[lane][2 * trial], lba[lane][trial], 0, 1'b0);
          if (now == target[lane] - 17)
            push_block(lane, pairs[lane][2 * trial + 1], lba[lane][trial] + 48'd1, 0, 1'b0);
          if (host_active[lane] && host_beat[lane] == BLOCK_BEATS - 1)
            hit_edge[lane] = now + 1;
        end
        if (now == base + 80)
          flush_id = axi_post(1'b1, REG_COMMAND, 32'h1, 4'hF, 1'b0, 1'b0);
        @(negedge core_clk);
      end
      axi_wait(flush_id);
      command(1'b1, 1'b0);
      wait_cycles(60);
      best = NEVER;
      for (int lane = 0; lane < LANES; lane++)
        if (captured_edges[lane].size() > 0 && captured_edges[lane][0] < best)
          best = captured_edges[lane][0];
      if (best != axi_accept_edge[flush_id] + FLUSH_VALID_EDGE)
        fail($sformatf("flush written at %0d set md_rec_valid for its first record at %0d, expected W + %0d",
                       axi_accept_edge[flush_id], best, FLUSH_VALID_EDGE));
      for (int lane = 0; lane < LANES; lane++) begin
        first = captured_records[lane].size() > 0 ? captured_records[lane][0] : '0;
        if (captured_records[lane].size() == 1 && first == extent_record(lba[lane][trial], pba[lane][trial], 2)) begin
          joined.push_back(1'b1);
          model_records[lane] += 1;
        end else if (captured_records[lane].size() == 2 && first == extent_record(lba[lane][trial], pba[lane][trial], 1)
                     && captured_records[lane][1] == extent_record(lba[lane][trial] + 48'd1, pba[lane][trial] + 48'd1, 1)) begin
          joined.push_back(1'b0);
          model_records[lane] += 2;
        end else begin
          fail($sformatf("flush near a hit on lane %0d: %0d records, first %s", lane, captured_records[lane].size(), describe(first)));
          joined.push_back(1'b0);
        end
        model_hits[lane] += 2;
        offsets.push_back(hit_edge[lane] - axi_accept_edge[flush_id]);
        captured_records[lane].delete();
        captured_edges[lane].delete();
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      capture[lane] = 1'b0;

    // Order by the hit's offset from the flush
    for (int i = 0; i < offsets.size(); i++)
      order.push_back(i);
    for (int i = 0; i < order.size(); i++) begin
      best = i;
      for (int j = i + 1; j < order.size(); j++)
        if (offsets[order[j]] < offsets[order[best]])
          best = j;
      if (best != i) begin
        int swap;
        swap = order[i];
        order[i] = order[best];
        order[best] = swap;
      end
    end
    seen_split = 1'b0;
    foreach (order[i]) begin
      if (joined[order[i]] && seen_split)
        fail($sformatf("a hit %0d cycles after the flush joined the flushed extent, an earlier one did not", offsets[order[i]]));
      seen_split = seen_split || !joined[order[i]];
    end
    if (!seen_split || !joined[order[0]])
      fail("flush and hit sweep did not cross over");
  endtask

  // Idle close: the record delay follows IDLE_LIMIT cycle for cycle, and 0
  // disables it until a new limit closes the extent at once
  task automatic idle_close_checks();
    logic [63:0] pairs [$];
    logic [47:0] first_pba;
    logic [47:0] lba;
    int delay [2];
    int limit;
    int setting;
    int id;
    first_pba = random48();
    pairs = plan_store(6, first_pba, -1, -1);
    store_all(pairs);
    for (int i = 0; i < 2; i++) begin
      setting = i == 0 ? 60 : 150;
      write_idle_limit(32'(setting));
      seen_records[2].delete();
      seen_edges[2].delete();
      seen_set_edges[2].delete();
      lba = random48();
      push_block(2, pairs[2 * i], lba, 0, 1'b0);
      push_block(2, pairs[2 * i + 1], lba + 48'd1, i == 0 ? 0 : 80, 1'b0);
      limit = now + 2000;
      while (seen_records[2].size() == 0)
        step(limit, "an idle close");
      delay[i] = seen_edges[2][0] - last_block_edge[2];
      if (seen_records[2][0] != extent_record(lba, first_pba + 48'(2 * i), 2))
        fail($sformatf("idle close gave %s", describe(seen_records[2][0])));
      if (delay[i] < setting)
        fail($sformatf("extent closed %0d cycles after its last block with IDLE_LIMIT %0d", delay[i], setting));
      if (seen_set_edges[2][0] != last_block_edge[2] + setting + IDLE_CLOSE_EDGE)
        fail($sformatf("idle close set md_rec_valid at L + %0d with IDLE_LIMIT %0d, expected L + IDLE_LIMIT + %0d",
                       seen_set_edges[2][0] - last_block_edge[2], setting, IDLE_CLOSE_EDGE));
    end
    if (delay[1] - delay[0] != 90)
      fail($sformatf("idle close delays %0d and %0d do not differ by the IDLE_LIMIT difference of 90", delay[0], delay[1]));
    note($sformatf("idle close delays %0d and %0d cycles", delay[0], delay[1]));

    write_idle_limit(32'd0);
    lba = random48();
    push_block(2, pairs[4], lba, 0, 1'b0);
    push_block(2, pairs[5], lba + 48'd1, 0, 1'b0);
    wait_cycles(700);
    seen_set_edges[2].delete();
    id = axi_post(1'b1, REG_IDLE_LIMIT, 32'd300, 4'hF, 1'b0, 1'b0);
    model_idle_limit = 16'd300;
    idle_limit = 300;
    axi_wait(id);
    limit = now + 200;
    while (seen_set_edges[2].size() == 0)
      step(limit, "the close by a new IDLE_LIMIT");
    if (seen_set_edges[2][0] != axi_accept_edge[id] + IDLE_WRITE_VALID_EDGE)
      fail($sformatf("IDLE_LIMIT written at %0d below the idle time set md_rec_valid at %0d, expected W + %0d",
                     axi_accept_edge[id], seen_set_edges[2][0], IDLE_WRITE_VALID_EDGE));
    wait_quiet();
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));
  endtask

  // Stalls on both metadata ports, a full record queue, and an insert storm
  task automatic test_backpressure();
    logic [63:0] storm [$];
    logic [63:0] fp;
    logic [31:0] data;
    logic [1:0] resp;
    logic seen_full;
    int slice;
    int limit;
    watchdog_limit = now + 60000;
    auto_insert = 1'b1;
    write_idle_limit(32'd0);
    record_ready_percent = 50;
    insert_stall_percent = 30;
    gap_percent = 20;
    gap_max = 8;
    start_traffic();
    wait_cycles(1500);

    // md_rec_ready low until every lane stops
    duplicate_percent = 0;
    repeat_percent = 0;
    record_ready_percent = 100;
    insert_stall_percent = 0;
    for (int lane = 0; lane < LANES; lane++)
      stall_run_max[lane] = 0;
    record_hold = 1'b1;
    wait_cycles(1400);
    for (int lane = 0; lane < LANES; lane++)
      if (stall_run_max[lane] < 200)
        fail($sformatf("lane %0d did not stop while md_rec_ready was low", lane));
    record_hold = 1'b0;
    wait_cycles(400);

    // Insert storm into one slice, with no other inserts on the way
    duplicate_percent = 30;
    auto_insert = 1'b0;
    settle();
    slice = below(SLICES);
    confirm_mode[slice] = 1'b1;
    for (int i = 0; i < 96; i++) begin
      fp = test_fp(take_bucket(slice));
      push_insert(fp, random48(), 1'b0);
      storm.push_back(fp);
    end
    for (int lane = 0; lane < LANES; lane++)
      stall_cycles[lane] = 0;
    insert_ready_low_cycles = 0;
    seen_full = 1'b0;
    limit = now + 4000;
    while (insert_queue.size() > 0) begin
      axil_read(REG_STATUS, data, resp);
      if (resp != OKAY)
        fail($sformatf("STATUS read response %0d", resp));
      if (data[4 + slice])
        seen_full = 1'b1;
      for (int other = 0; other < SLICES; other++)
        if (other != slice && data[4 + other])
          fail($sformatf("STATUS shows slice %0d full during a storm to slice %0d", other, slice));
      if (now > limit) begin
        fail("insert storm never drained");
        finish_bench();
      end
    end
    auto_insert = 1'b1;
    if (insert_ready_low_cycles == 0)
      fail("md_ins_ready never fell during the insert storm");
    if (!seen_full)
      fail("STATUS never showed the slice insert path full");
    for (int lane = 0; lane < LANES; lane++)
      if (stall_cycles[lane] != 0)
        fail($sformatf("lane %0d stalled %0d cycles during the insert storm", lane, stall_cycles[lane]));

    // The storm is decided once SLICE_INSERTS catches up
    stop_traffic();
    wait_hosts();
    limit = now + 4000;
    while (insert_queue.size() > 0 || md_ins_valid)
      step(limit, "the storm inserts to be taken");
    do begin
      axil_read(slice_register(slice, SLICE_INSERTS), data, resp);
      if (resp != OKAY)
        fail($sformatf("SLICE_INSERTS read response %0d", resp));
      if (now > limit) begin
        fail("SLICE_INSERTS never reached the inserts sent");
        break;
      end
    end while (data != model_inserts[slice]);
    confirm_slice(slice);
    wait_cycles(INSERT_MARGIN + 4);
    for (int i = 0; i < 16; i++)
      push_block(i % LANES, storm[i], random48(), 0, 1'b0);
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++)
      record_queue_fill(lane);
    for (int lane = 0; lane < LANES; lane++)
      rob_stop_margin(lane);
  endtask

  // One lane alone with md_rec_ready low. A hit followed by a miss gives two
  // records, so the queue fills at the highest rate a lane can reach.
  task automatic record_queue_fill(int lane);
    logic [63:0] hits [$];
    int limit;
    for (int i = 0; i < 48; i++) begin
      hits.push_back(new_block_fp());
      push_insert(hits[i], random48(), 1'b0);
    end
    settle();
    wait_quiet();

    queue_written[lane].delete();
    queue_taken[lane] = 0;
    queue_peak[lane] = LONG_AGO;
    queue_watch[lane] = 1'b1;
    record_hold = 1'b1;
    foreach (hits[i]) begin
      push_block(lane, hits[i], random48(), 0, 1'b0);
      push_block(lane, new_block_fp(), random48(), 0, 1'b0);
    end
    limit = now + 3000;
    while (stall_run[lane] < 200 && now < limit)
      @(negedge core_clk);
    if (stall_run[lane] < 200)
      fail($sformatf("lane %0d did not stop while its record queue filled", lane));
    note($sformatf("lane %0d started blocks with up to %0d records known to be queued", lane, queue_peak[lane]));
    record_hold = 1'b0;
    queue_watch[lane] = 1'b0;
    wait_quiet();
  endtask

  // Case rob_stop_margin. One lane at full rate, every block a miss, with
  // md_rec_ready low from before its first block. The lane may stop only once
  // 53 records are in its queue, and must stop before the block after the one
  // in flight then. Up to five records wait beyond the queue, so the lane takes
  // 54 to 59 blocks, and every one of them must reach the record queue.
  task automatic rob_stop_margin(int lane);
    int fewest;
    int most;
    int first_beats;
    int beats;
    int blocks;
    int limit;
    fewest = RECORD_QUEUE - RECORD_STOP_FREE + 2;
    most = fewest + RECORD_OUTPUT_PLACES;
    command(1'b1, 1'b0);
    wait_quiet();

    queue_written[lane].delete();
    queue_taken[lane] = 0;
    queue_peak[lane] = LONG_AGO;
    queue_watch[lane] = 1'b1;
    record_hold = 1'b1;
    wait_cycles(2);
    seen_records[lane].delete();
    first_beats = beats_accepted[lane];
    stall_cycles[lane] = 0;
    for (int i = 0; i < most + 12; i++)
      push_block(lane, new_block_fp(), random48(), 0, 1'b0);

    // Full rate until the stop, which falls between blocks
    limit = now + (most + 12) * BLOCK_BEATS + 400;
    while (stall_run[lane] < 300 && now < limit) begin
      if (lane_tvalid[lane] && !lane_tready[lane] && host_beat[lane] != 0)
        fail($sformatf("rob_stop_margin: lane %0d stalled at beat %0d of a block", lane, host_beat[lane]));
      @(negedge core_clk);
    end
    beats = beats_accepted[lane] - first_beats;
    blocks = beats / BLOCK_BEATS;
    if (stall_run[lane] < 300)
      fail($sformatf("rob_stop_margin: lane %0d did not stop with md_rec_ready low, %0d blocks taken", lane, blocks));
    else if (stall_cycles[lane] != stall_run[lane])
      fail($sformatf("rob_stop_margin: lane %0d stalled before its record queue filled", lane));
    if (beats % BLOCK_BEATS != 0)
      fail($sformatf("rob_stop_margin: lane %0d stopped %0d beats into a block", lane, beats % BLOCK_BEATS));
    if (blocks < fewest || blocks > most)
      fail($sformatf("rob_stop_margin: lane %0d took %0d blocks after md_rec_ready fell, expected %0d to %0d",
                     lane, blocks, fewest, most));
    note($sformatf("lane %0d took %0d blocks at full rate before stopping with md_rec_ready low", lane, blocks));
    check_counters($sformatf("with lane %0d stopped", lane));

    // Every record once and in order after the release
    record_hold = 1'b0;
    wait_quiet();
    queue_watch[lane] = 1'b0;
    if (seen_records[lane].size() != most + 12)
      fail($sformatf("rob_stop_margin: lane %0d gave %0d records for %0d blocks", lane, seen_records[lane].size(), most + 12));
  endtask

  // Short, long and lost blocks between good ones
  task automatic test_framing();
    logic bubbles;
    int limit;
    watchdog_limit = now + 20000;
    auto_insert = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      bubbles = lane == 1;
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 1, 0, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 15, 14, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 17, 16, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 32, 31, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 16, 255, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
      push_bad_block(lane, 5, 4, bubbles);
      push_bad_block(lane, 3, 2, bubbles);
      push_block(lane, new_block_fp(), random48(), 0, bubbles);
    end
    short_percent = 10;
    long_percent = 8;
    bubble_percent = 30;
    gap_percent = 20;
    gap_max = 6;
    host_random[2] = 1'b1;
    host_random[3] = 1'b1;
    wait_cycles(1200);
    limit = now + 2000;
    while (host_queue[0].size() > 0 || host_queue[1].size() > 0 || host_active[0] || host_active[1])
      step(limit, "the framing cases");
    stop_traffic();
    wait_quiet();
    if (model_frame_errors[0] != 7 || model_frame_errors[1] != 7)
      fail("bench: framing cases not counted as built");
  endtask

  task automatic write_read_pair(logic [11:0] addr, logic [31:0] value, logic [31:0] expected);
    int write_id;
    int read_id;
    write_id = axi_post(1'b1, addr, value, 4'hF, 1'b1, 1'b0);
    read_id = axi_post(1'b0, addr, 32'd0, 4'd0, 1'b0, 1'b0);
    axi_wait(write_id);
    axi_wait(read_id);
    if (axi_status[write_id] != OKAY || axi_status[read_id] != OKAY)
      fail($sformatf("write and read of %h offered together: responses %0d and %0d", addr, axi_status[write_id], axi_status[read_id]));
    else if (axi_result[read_id] != expected)
      fail($sformatf("read offered with a write of %h to %h returned %h", value, addr, axi_result[read_id]));
    if (axi_accept_edge[read_id] <= axi_accept_edge[write_id])
      fail("a read offered with a write was taken first");
  endtask

  task automatic test_axil();
    logic [11:0] unmapped [$];
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int previous;
    int limit;
    int first_id;
    int second_id;
    watchdog_limit = now + 30000;
    auto_insert = 1'b1;
    duplicate_percent = 0;
    repeat_percent = 0;
    start_traffic();
    wait_cycles(300);
    stop_traffic();
    wait_quiet();

    // ID and STATUS
    check_read(REG_ID, ID_VALUE, "ID");
    check_write(REG_ID, 32'hFFFF_FFFF, 4'hF, SLVERR, "ID");
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_STATUS, 32'h1, "STATUS");
    check_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "STATUS");
    check_read(REG_STATUS, 32'h1, "STATUS after a write");

    // CONTROL
    check_read(REG_CONTROL, 32'd0, "CONTROL at reset");
    write_control(32'h5);
    check_read(REG_CONTROL, 32'h5, "CONTROL");
    write_control(32'hFFFF_FFFA);
    check_read(REG_CONTROL, 32'hA, "CONTROL after a write of reserved bits");
    check_write(REG_CONTROL, 32'h3, 4'h1, OKAY, "CONTROL with one strobe");
    model_control = 4'h3;
    check_read(REG_CONTROL, 32'h3, "CONTROL after a write with one strobe");
    check_write(REG_CONTROL, 32'hC, 4'h0, OKAY, "CONTROL with wstrb 0");
    check_read(REG_CONTROL, 32'h3, "CONTROL after a write with wstrb 0");
    write_control(32'd0);

    // IDLE_LIMIT
    check_read(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), "IDLE_LIMIT at reset");
    write_idle_limit(32'h1234);
    check_read(REG_IDLE_LIMIT, 32'h1234, "IDLE_LIMIT");
    write_idle_limit(32'hFFFF_FFFF);
    check_read(REG_IDLE_LIMIT, 32'hFFFF, "IDLE_LIMIT after a write of reserved bits");
    check_write(REG_IDLE_LIMIT, 32'hABCD_0077, 4'h8, OKAY, "IDLE_LIMIT with one strobe");
    model_idle_limit = 16'h0077;
    idle_limit = 32'h77;
    check_read(REG_IDLE_LIMIT, 32'h77, "IDLE_LIMIT after a write with one strobe");
    check_write(REG_IDLE_LIMIT, 32'h55, 4'h0, OKAY, "IDLE_LIMIT with wstrb 0");
    check_read(REG_IDLE_LIMIT, 32'h77, "IDLE_LIMIT after a write with wstrb 0");
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));

    // COMMAND
    check_read(REG_COMMAND, 32'd0, "COMMAND");
    check_write(REG_COMMAND, 32'h3, 4'h0, OKAY, "COMMAND with wstrb 0");
    check_counters("after a clear with wstrb 0");
    check_write(REG_COMMAND, 32'h2, 4'h1, OKAY, "COMMAND clear with one strobe");
    model_clear_counters();
    check_counters("after a clear");
    start_traffic();
    wait_cycles(200);
    stop_traffic();
    wait_quiet();

    // Read-only counters
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 6; index++)
        check_write(lane_register(lane, index), 32'hFFFF_FFFF, 4'hF, SLVERR, "lane counter");
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < 2; index++)
        check_write(slice_register(slice, index), 32'hFFFF_FFFF, 4'hF, SLVERR, "slice counter");
    check_counters("after writes to counters");

    // Unmapped addresses
    unmapped = {12'h014, 12'h018, 12'h024, 12'h084, 12'h0FC, 12'h118, 12'h11C, 12'h180,
                12'h1A4, 12'h208, 12'h20C, 12'h240, 12'h300, 12'h404, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, resp);
      if (resp != SLVERR || data != 0)
        fail($sformatf("read of unmapped %h gave %h, response %0d", unmapped[i], data, resp));
      check_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped address");
    end
    check_read(REG_CONTROL, 32'd0, "CONTROL after writes to unmapped addresses");
    check_read(REG_IDLE_LIMIT, 32'(DEFAULT_IDLE_LIMIT), "IDLE_LIMIT after writes to unmapped addresses");
    check_counters("after writes to unmapped addresses");

    // A write and a read offered in one cycle
    write_read_pair(REG_IDLE_LIMIT, 32'h0321, 32'h0321);
    model_idle_limit = 16'h0321;
    idle_limit = 32'h321;
    write_read_pair(REG_CONTROL, 32'h9, 32'h9);
    model_control = 4'h9;
    write_control(32'd0);
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));

    // Responses held back while another transaction is offered
    axi_bready_hold = 10;
    first_id = axi_post(1'b1, REG_CONTROL, 32'd0, 4'hF, 1'b0, 1'b0);
    second_id = axi_post(1'b0, REG_ID, 32'd0, 4'd0, 1'b0, 1'b1);
    axi_wait(first_id);
    axi_wait(second_id);
    if (axi_result[second_id] != ID_VALUE || axi_status[second_id] != OKAY)
      fail("ID read offered while a write response waited");
    axi_rready_hold = 10;
    first_id = axi_post(1'b0, REG_IDLE_LIMIT, 32'd0, 4'd0, 1'b0, 1'b0);
    second_id = axi_post(1'b1, REG_CONTROL, 32'd0, 4'hF, 1'b0, 1'b1);
    axi_wait(first_id);
    axi_wait(second_id);
    if (axi_result[first_id] != DEFAULT_IDLE_LIMIT || axi_status[second_id] != OKAY)
      fail("write offered while a read response waited");

    // lane_stop holds a lane at a block boundary
    write_control(32'h4);
    wait_cycles(10);
    previous = beats_accepted[2];
    for (int lane = 0; lane < LANES; lane++)
      push_block(lane, new_block_fp(), random48(), 0, 1'b0);
    wait_cycles(200);
    if (beats_accepted[2] != previous)
      fail("lane 2 took a beat while lane_stop[2] was set");
    if (host_active[0] || host_active[1] || host_active[3])
      fail("a lane without lane_stop did not take its block");
    write_control(32'd0);
    wait_hosts();

    // lane_stop in mid-block lets the block finish
    push_block(1, new_block_fp(), random48(), 0, 1'b0);
    push_block(1, new_block_fp(), random48(), 0, 1'b0);
    limit = now + 100;
    while (!(host_active[1] && host_beat[1] >= 4))
      step(limit, "lane 1 in mid-block");
    stall_cycles[1] = 0;
    previous = last_block_edge[1];
    first_id = axi_post(1'b1, REG_CONTROL, 32'h2, 4'hF, 1'b0, 1'b0);
    while (last_block_edge[1] == previous)
      step(limit, "lane 1 to finish its block");
    if (stall_cycles[1] != 0)
      fail("lane 1 stalled in mid-block after lane_stop[1] was set");
    axi_wait(first_id);
    model_control = 4'h2;
    previous = beats_accepted[1];
    wait_cycles(100);
    if (beats_accepted[1] != previous)
      fail("lane 1 started a block while lane_stop[1] was set");
    write_control(32'd0);
    wait_hosts();

    // Random register traffic with random ready
    axi_bready_percent = 60;
    axi_rready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      case (below(4))
        0: write_control(32'(random64()));
        1: write_idle_limit(32'(random64()));
        2: check_read(REG_CONTROL, {28'd0, model_control}, "CONTROL");
        default: begin
          addr = lane_register(below(LANES), below(5));
          axil_read(addr, data, resp);
          if (resp != OKAY)
            fail($sformatf("read of %h response %0d", addr, resp));
        end
      endcase
    end
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    check_read(REG_IDLE_LIMIT, {16'd0, model_idle_limit}, "IDLE_LIMIT");
    write_control(32'd0);
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));
  endtask

  // PROBES AGAINST QUEUED UPDATES
  typedef struct packed {
    int at;                    // push cycle from the start of the trial
    int lane;
    logic [63:0] fp;
    logic [47:0] lba;
  } probe_t;

  typedef struct packed {
    int at;
    logic [63:0] fp;
    logic [47:0] pba;
  } timed_insert_t;

  logic [63:0] filled [WAYS];   // tags of the last fill_bucket, by way

  // Tags in ways 0 up, then rewrites of all but the given way, which leaves it the oldest
  function automatic void fill_bucket(int key, int ways, int oldest);
    for (int way = 0; way < WAYS; way++)
      filled[way] = '0;
    for (int way = 0; way < ways; way++) begin
      filled[way] = test_fp(key);
      push_insert(filled[way], random48(), 1'b0);
    end
    if (oldest >= 0)
      for (int way = 0; way < ways; way++)
        if (way != oldest)
          push_insert(filled[way], random48(), 1'b0);
  endfunction

  // The bucket one bit away, else any empty bucket of the slice
  function automatic int neighbour_bucket(int key, int bit_index);
    int near;
    near = key ^ (1 << bit_index);
    if (bucket_count(near) == 0 && bucket_reserved[near] == 0 && bucket_quiet(near) && bucket_busy[near] == 0) begin
      bucket_reserved[near] = WAYS;
      return near;
    end
    return take_bucket(key / BUCKETS);
  endfunction

  function automatic int held_way(logic [63:0] fp);
    int key;
    key = key_of(fp);
    for (int way = 0; way < WAYS; way++)
      if (table_valid[key][way] && table_tag[key][way] == fp[61:8])
        return way;
    return -1;
  endfunction

  function automatic logic [47:0] held_pba(logic [63:0] fp);
    logic [47:0] pba;
    void'(lookup(fp, pba));
    return pba;
  endfunction

  // 0 for a new-block record, 1 for an extent of one block with its PBA, -1 for anything else
  function automatic int probe_outcome(int lane, logic [47:0] lba, logic [63:0] fp, output logic [47:0] pba);
    logic [127:0] record;
    pba = '0;
    if (captured_records[lane].size() != 1)
      return -1;
    record = captured_records[lane][0];
    pba = record[95:48];
    if (record == block_record(lba, fp))
      return 0;
    if (record == extent_record(lba, pba, 1))
      return 1;
    return -1;
  endfunction

  function automatic string outcome_text(int lane, int outcome, logic [47:0] pba);
    if (outcome == 0)
      return "miss";
    if (outcome == 1)
      return $sformatf("hit with PBA %h", pba);
    if (captured_records[lane].size() == 0)
      return "no record";
    return $sformatf("%0d records, first %s", captured_records[lane].size(), describe(captured_records[lane][0]));
  endfunction

  function automatic void count_captured();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < captured_records[lane].size(); i++) begin
        model_records[lane]++;
        if (captured_records[lane][i][127:126] == 2'b01)
          model_hits[lane]++;
        else
          model_misses[lane]++;
      end
  endfunction

  // Blocks and inserts pushed at their cycles from the start, and the insert
  // stream of filler_fp over a window (none when stream_from < 0). A flush
  // then closes the hits, and the probing lanes' records are captured.
  task automatic timed_trial(probe_t probes [$], timed_insert_t inserts [$], int stream_from, int stream_to);
    int expected [LANES];
    int span;
    int base;
    int limit;
    logic waiting;
    span = stream_to;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = 0;
      captured_records[lane].delete();
      captured_edges[lane].delete();
    end
    foreach (probes[i]) begin
      capture[probes[i].lane] = 1'b1;
      expected[probes[i].lane]++;
      if (probes[i].at + 40 > span)
        span = probes[i].at + 40;
    end
    insert_edges.delete();

    base = now;
    while (now < base + span) begin
      foreach (inserts[i])
        if (now == base + inserts[i].at)
          push_insert(inserts[i].fp, inserts[i].pba, 1'b1);
      foreach (probes[i])
        if (now == base + probes[i].at)
          push_block(probes[i].lane, probes[i].fp, probes[i].lba, 0, 1'b0);
      if (stream_from >= 0 && now == base + stream_from)
        filler_remaining = NEVER;
      if (stream_from >= 0 && now == base + stream_to)
        filler_remaining = 0;
      @(negedge core_clk);
    end

    command(1'b1, 1'b0);
    limit = now + 400;
    do begin
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (captured_records[lane].size() < expected[lane])
          waiting = 1'b1;
      if (waiting)
        step(limit, "the probe records");
    end while (waiting);
    wait_cycles(16);
    count_captured();
    for (int lane = 0; lane < LANES; lane++)
      capture[lane] = 1'b0;
  endtask

  // Case queue_same_way. While a stream of rewrites of one tag keeps the
  // insert buffer of a slice full, inserts are read at every second edge and
  // no entry drains. A new tag evicts the oldest way of its bucket behind a
  // rewrite of another way of that bucket, a rewrite of the same way in the
  // bucket one bit away, and up to two inserts to other buckets. One probe,
  // of the new tag or of the tag it evicts, is swept across the new tag's
  // queue write, and three more check the other queued entries.
  task automatic test_queue_same_way();
    localparam int PAIRS = 7;
    localparam int TRIALS = 2 * PAIRS;
    logic [63:0] tags [TRIALS][WAYS];
    logic [63:0] neighbours [TRIALS][WAYS];
    logic [63:0] pads [TRIALS][2];
    logic [63:0] fresh [TRIALS];
    logic [47:0] fresh_pba [TRIALS];
    logic [47:0] old_pba [TRIALS];
    logic [47:0] other_pba [TRIALS];
    logic [47:0] near_pba [TRIALS];
    logic [63:0] stream_fp [SLICES];
    logic [47:0] stream_pba [SLICES];
    logic seen [TRIALS];
    int offsets [TRIALS];
    int victim [PAIRS];
    int other [PAIRS];
    int ahead [PAIRS];
    probe_t probes [$];
    timed_insert_t inserts [$];
    probe_t probe;
    timed_insert_t insert;
    logic [63:0] checked [$];
    logic [47:0] pba;
    string text;
    int pair;
    int key;
    int lane;
    int slice;
    int at;
    int outcome;
    logic correct;
    watchdog_limit = now + 40000;

    // Buckets, each with a chosen oldest way
    for (slice = 0; slice < SLICES; slice++) begin
      stream_fp[slice] = test_fp(take_bucket(slice));
      stream_pba[slice] = random48();
    end
    // Every way is rewritten ahead of an eviction, each time in another slice
    for (pair = 0; pair < PAIRS; pair++) begin
      other[pair] = (pair + 2 * (pair / SLICES) + 2) % WAYS;
      victim[pair] = (other[pair] + 1 + pair % 3) % WAYS;
      ahead[pair] = 2 + pair % 3;
    end
    for (int t = 0; t < TRIALS; t++) begin
      pair = t / 2;
      key = take_bucket(pair % SLICES);
      fill_bucket(key, WAYS, victim[pair]);
      tags[t] = filled;
      fill_bucket(neighbour_bucket(key, pair % 8), WAYS, -1);
      neighbours[t] = filled;
      for (int i = 0; i < ahead[pair] - 2; i++)
        pads[t][i] = test_fp(take_bucket(pair % SLICES));
      fresh[t] = test_fp(key);
      fresh_pba[t] = random48();
      other_pba[t] = random48();
      near_pba[t] = random48();
    end
    settle();
    for (int t = 0; t < TRIALS; t++) begin
      pair = t / 2;
      for (int way = 0; way < WAYS; way++)
        if (held_way(tags[t][way]) != way || held_way(neighbours[t][way]) != way)
          fail("bench: queue_same_way buckets not set up");
      if (insert_way(fresh[t]) != victim[pair])
        fail("bench: queue_same_way victim not the oldest way");
      old_pba[t] = held_pba(tags[t][victim[pair]]);
    end

    // Trials in pairs, the new tag and then the evicted tag at one offset
    for (int t = 0; t < TRIALS; t++) begin
      pair = t / 2;
      slice = pair % SLICES;
      lane = pair % LANES;
      filler_fp = stream_fp[slice];
      filler_pba = stream_pba[slice];

      inserts.delete();
      insert.at = 20;
      insert.fp = stream_fp[slice];
      insert.pba = stream_pba[slice];
      inserts.push_back(insert);
      insert.fp = tags[t][other[pair]];
      insert.pba = other_pba[t];
      inserts.push_back(insert);
      insert.fp = neighbours[t][victim[pair]];
      insert.pba = near_pba[t];
      inserts.push_back(insert);
      for (int i = 0; i < ahead[pair] - 2; i++) begin
        insert.fp = pads[t][i];
        insert.pba = random48();
        inserts.push_back(insert);
      end
      insert.fp = fresh[t];
      insert.pba = fresh_pba[t];
      inserts.push_back(insert);

      // The first insert is taken at 22. The planned offset is pair - 2.
      at = pair - 2 + 7 + INSERT_READ_SPACING * ahead[pair] - INSERT_SEEN_LAST;
      probes.delete();
      probe.at = at;
      probe.lane = lane;
      probe.fp = t % 2 == 0 ? fresh[t] : tags[t][victim[pair]];
      probe.lba = random48();
      probes.push_back(probe);
      probe.at = at + 8;
      probe.lane = (lane + 1) % LANES;
      probe.fp = t % 2 == 0 ? tags[t][victim[pair]] : fresh[t];
      probe.lba = random48();
      probes.push_back(probe);
      probe.at = at + 16;
      probe.lane = (lane + 2) % LANES;
      probe.fp = tags[t][other[pair]];
      probe.lba = random48();
      probes.push_back(probe);
      probe.at = at + 24;
      probe.lane = (lane + 3) % LANES;
      probe.fp = neighbours[t][victim[pair]];
      probe.lba = random48();
      probes.push_back(probe);
      timed_trial(probes, inserts, 20, at + 24 + 30);

      // Offset of the probe read from the new tag's queue write
      offsets[t] = last_block_edge[lane] + INSERT_SEEN_LAST - insert_edges[0] - INSERT_READ_SPACING * (ahead[pair] + 1);
      if (offsets[t] != pair - 2)
        fail($sformatf("bench: queue_same_way probe planned at offset %0d came at %0d", pair - 2, offsets[t]));
      outcome = probe_outcome(lane, probes[0].lba, probes[0].fp, pba);
      if (t % 2 == 0) begin
        seen[t] = outcome == 1 && pba == fresh_pba[t];
        if (outcome != 0 && !seen[t])
          outcome = -1;
      end else begin
        seen[t] = outcome == 0;
        if (outcome == 1 && pba != old_pba[t])
          outcome = -1;
      end
      if (outcome < 0 || seen[t] != (offsets[t] >= 0))
        fail($sformatf("queue_same_way in slice %0d way %0d at offset %0d: probe of the %s tag gave %s",
                       slice, victim[pair], offsets[t], t % 2 == 0 ? "new" : "evicted", outcome_text(lane, outcome, pba)));

      // The other entries, read out of the queue
      for (int i = 1; i < probes.size(); i++) begin
        outcome = probe_outcome(probes[i].lane, probes[i].lba, probes[i].fp, pba);
        if (probes[i].fp == fresh[t])
          correct = outcome == 1 && pba == fresh_pba[t];
        else if (i == 1)
          correct = outcome == 0;
        else
          correct = outcome == 1 && pba == (i == 2 ? other_pba[t] : near_pba[t]);
        if (!correct)
          fail($sformatf("queue_same_way in slice %0d way %0d: queued %s gave %s", slice, victim[pair],
                         i == 1 ? (t % 2 == 0 ? "eviction, probe of the old tag," : "new tag")
                                : (i == 2 ? "rewrite of another way" : "rewrite in the bucket one bit away"),
                         outcome_text(probes[i].lane, outcome, pba)));
      end
      settle();
    end

    // Which offsets met which case
    for (pair = 0; pair < PAIRS; pair++) begin
      if (seen[2 * pair] != seen[2 * pair + 1])
        fail($sformatf("queue_same_way at offset %0d: the new tag was %s but the evicted tag was %s", offsets[2 * pair],
                       seen[2 * pair] ? "seen" : "not seen", seen[2 * pair + 1] ? "gone" : "still there"));
      if (offsets[2 * pair] < 0)
        text = "insert read after the probe";
      else if (offsets[2 * pair] == 0)
        text = "queue write at the read edge";
      else
        text = $sformatf("in the queue with %0d other entries", ahead[pair] + 1);
      note($sformatf("queue_same_way offset %0d: new tag %s, evicted tag %s (%s)", offsets[2 * pair],
                     seen[2 * pair] ? "hit" : "missed", seen[2 * pair + 1] ? "missed" : "hit", text));
    end

    // Every update holds once drained
    for (int t = 0; t < TRIALS; t++)
      checked = {checked, fresh[t], tags[t][victim[t / 2]], tags[t][other[t / 2]], neighbours[t][victim[t / 2]]};
    foreach (checked[i])
      push_block(i % LANES, checked[i], random48(), 0, 1'b0);
    wait_hosts();
  endtask

  // Case update_prev_cycle. One insert, or two inserts of one tag taken two
  // edges apart, reach an idle slice while a probe of their bucket is swept
  // across them. The last insert that the probe sees enters the pending
  // queue at the probe's read edge. The second insert of a pair merges into
  // the entry of the first. A last sweep puts that read edge in every way of
  // every slice.
  task automatic test_update_prev_cycle();
    localparam int SPAN = 3;                 // single inserts, T - L from -SPAN to SPAN
    localparam int KINDS = 4;
    localparam int SINGLES = KINDS * (2 * SPAN + 1);
    localparam int MERGE_SPAN = 4;
    localparam int MERGES = 2 * (2 * MERGE_SPAN + 1);
    logic [63:0] tags [SINGLES][WAYS];
    logic [63:0] target [SINGLES];
    logic [63:0] fresh [SINGLES];
    logic [47:0] fresh_pba [SINGLES];
    logic [47:0] target_pba [SINGLES];
    logic [63:0] merge_tags [MERGES][WAYS];
    logic [63:0] merge_fresh [MERGES];
    logic [47:0] merge_pba [MERGES][2];
    logic [47:0] merge_old_pba [MERGES];
    int merge_way [MERGES];
    logic [63:0] edge_fresh [SLICES * WAYS];
    logic [47:0] edge_pba [SLICES * WAYS];
    probe_t probes [$];
    timed_insert_t inserts [$];
    probe_t probe;
    timed_insert_t insert;
    logic [63:0] checked [$];
    logic [47:0] pba;
    string text;
    int kind;
    int offset;
    int way;
    int key;
    int lane;
    int near;
    int taken;
    int first;
    int outcome;
    int expected;
    watchdog_limit = now + 40000;

    // Kind 0 probes the new tag and kind 1 the tag it evicts. Kind 2 probes
    // the way below an invalid way that the insert takes, and kind 3 the old
    // tag of a way whose twin in the bucket one bit away is evicted. Each
    // kind moves to the next slice at every offset.
    for (int t = 0; t < SINGLES; t++) begin
      kind = t % KINDS;
      way = kind == 2 ? 1 + (t / KINDS) % 3 : (t / KINDS + kind) % WAYS;
      key = take_bucket((t + t / KINDS) % SLICES);
      fill_bucket(key, kind == 2 ? way : WAYS, kind < 2 ? way : -1);
      tags[t] = filled;
      near = key;
      if (kind == 3) begin
        near = neighbour_bucket(key, t % 8);
        fill_bucket(near, WAYS, way);
      end
      fresh[t] = test_fp(near);
      fresh_pba[t] = random48();
      target[t] = kind == 0 ? fresh[t] : tags[t][kind == 2 ? way - 1 : way];
    end
    for (int t = 0; t < MERGES; t++) begin
      merge_way[t] = (t / 2) % WAYS;
      key = take_bucket((t / 2) % SLICES);
      fill_bucket(key, WAYS, merge_way[t]);
      merge_tags[t] = filled;
      merge_fresh[t] = test_fp(key);
      merge_pba[t][0] = random48();
      merge_pba[t][1] = random48();
    end
    for (int t = 0; t < SLICES * WAYS; t++) begin
      fill_bucket(take_bucket(t / WAYS), WAYS, t % WAYS);
      edge_fresh[t] = test_fp(key_of(filled[0]));
      edge_pba[t] = random48();
    end
    settle();
    for (int t = 0; t < SINGLES; t++) begin
      kind = t % KINDS;
      way = kind == 2 ? 1 + (t / KINDS) % 3 : (t / KINDS + kind) % WAYS;
      if (insert_way(fresh[t]) != way || (kind != 0 && held_way(target[t]) != (kind == 2 ? way - 1 : way)))
        fail("bench: update_prev_cycle buckets not set up");
      target_pba[t] = held_pba(target[t]);
    end
    for (int t = 0; t < MERGES; t++) begin
      if (insert_way(merge_fresh[t]) != merge_way[t])
        fail("bench: update_prev_cycle merge buckets not set up");
      merge_old_pba[t] = held_pba(merge_tags[t][merge_way[t]]);
    end
    for (int t = 0; t < SLICES * WAYS; t++)
      if (insert_way(edge_fresh[t]) != t % WAYS)
        fail("bench: update_prev_cycle read edge buckets not set up");

    // One insert, T - L swept with the last beat at 41
    for (int t = 0; t < SINGLES; t++) begin
      kind = t % KINDS;
      offset = t / KINDS - SPAN;
      lane = t % LANES;
      inserts.delete();
      insert.at = 39 + offset;
      insert.fp = fresh[t];
      insert.pba = fresh_pba[t];
      inserts.push_back(insert);
      probes.delete();
      probe.at = 24;
      probe.lane = lane;
      probe.fp = target[t];
      probe.lba = random48();
      probes.push_back(probe);
      timed_trial(probes, inserts, -1, 0);

      taken = insert_edges.size() == 1 ? insert_edges[0] - last_block_edge[lane] : NEVER;
      if (taken != offset)
        fail($sformatf("bench: update_prev_cycle insert planned %0d edges after the last beat was taken at %0d", offset, taken));
      outcome = probe_outcome(lane, probe.lba, probe.fp, pba);
      if (kind == 0)
        expected = taken <= INSERT_SEEN_LAST;
      else
        expected = kind == 1 ? taken > INSERT_SEEN_LAST : 1;
      if (outcome != expected || (outcome == 1 && pba != (kind == 0 ? fresh_pba[t] : target_pba[t])))
        fail($sformatf("update_prev_cycle %s at T - L = %0d: %s", kind == 0 ? "new tag" : kind == 1 ? "evicted tag"
                       : kind == 2 ? "tag below an allocated way" : "tag beside an eviction one bucket away",
                       taken, outcome_text(lane, outcome, pba)));
      if (kind == 0) begin
        if (INSERT_SEEN_LAST - offset < 0)
          text = "insert read after the probe";
        else if (INSERT_SEEN_LAST - offset == 0)
          text = "queue write at the read edge";
        else if (INSERT_SEEN_LAST - offset == 1)
          text = "queue write one edge before the read";
        else if (INSERT_SEEN_LAST - offset == 2)
          text = "entry drained at the edge before the read";
        else
          text = "entry drained into the way macro";
        note($sformatf("update_prev_cycle single insert, T - L = %0d: new tag %s (%s)", offset,
                       outcome == 1 ? "hit" : "missed", text));
      end
      settle();
    end

    // Two inserts of one tag, the second taken two edges after the first
    for (int t = 0; t < MERGES; t++) begin
      offset = t / 2 - MERGE_SPAN;
      lane = t % LANES;
      inserts.delete();
      insert.at = 37 + offset;
      insert.fp = merge_fresh[t];
      insert.pba = merge_pba[t][0];
      inserts.push_back(insert);
      insert.at = 39 + offset;
      insert.pba = merge_pba[t][1];
      inserts.push_back(insert);
      probes.delete();
      probe.at = 24;
      probe.lane = lane;
      probe.fp = t % 2 == 0 ? merge_fresh[t] : merge_tags[t][merge_way[t]];
      probe.lba = random48();
      probes.push_back(probe);
      timed_trial(probes, inserts, -1, 0);

      first = insert_edges.size() == 2 ? insert_edges[0] - last_block_edge[lane] : NEVER;
      taken = insert_edges.size() == 2 ? insert_edges[1] - last_block_edge[lane] : NEVER;
      if (taken != offset || first != offset - 2)
        fail($sformatf("bench: update_prev_cycle inserts planned at %0d and %0d were taken at %0d and %0d",
                       offset - 2, offset, first, taken));

      // The second insert is read two edges after the first, as it was taken,
      // so both follow the rule of an idle insert path.
      outcome = probe_outcome(lane, probe.lba, probe.fp, pba);
      if (t % 2 == 0) begin
        if (outcome == 1 && pba == merge_pba[t][1])
          outcome = 2;
        else if (outcome == 1 && pba != merge_pba[t][0])
          outcome = -1;
        expected = taken <= INSERT_SEEN_LAST ? 2 : (first <= INSERT_SEEN_LAST ? 1 : 0);
      end else begin
        if (outcome == 1 && pba != merge_old_pba[t])
          outcome = -1;
        expected = first > INSERT_SEEN_LAST;
      end
      if (t % 2 == 0)
        text = expected == 2 ? "the second PBA" : expected == 1 ? "the first PBA" : "a miss";
      else
        text = expected == 1 ? "a hit" : "a miss";
      if (outcome != expected)
        fail($sformatf("update_prev_cycle merge, second insert at T - L = %0d: %s tag gave %s, expected %s", taken,
                       t % 2 == 0 ? "new" : "evicted", outcome_text(lane, outcome > 1 ? 1 : outcome, pba), text));
      if (t % 2 == 0) begin
        if (INSERT_SEEN_LAST - offset < 0)
          text = INSERT_SEEN_LAST - offset + 2 < 0 ? "both read after the probe"
                 : INSERT_SEEN_LAST - offset + 2 == 0 ? "first written at the read edge" : "first in the queue";
        else if (INSERT_SEEN_LAST - offset == 0)
          text = "merge written at the read edge";
        else if (INSERT_SEEN_LAST - offset == 1)
          text = "merge written one edge before the read";
        else if (INSERT_SEEN_LAST - offset == 2)
          text = "merged entry drained at the edge before the read";
        else
          text = "merged entry in the way macro";
        note($sformatf("update_prev_cycle merge, T - L = %0d and %0d: new tag %s (%s)", first, taken,
                       outcome == 2 ? "hit the second PBA" : outcome == 1 ? "hit the first PBA" : "missed", text));
      end
      settle();
    end

    // Queue write at the read edge into every way of every slice
    for (int t = 0; t < SLICES * WAYS; t++) begin
      lane = t % LANES;
      inserts.delete();
      insert.at = 39 + INSERT_SEEN_LAST;
      insert.fp = edge_fresh[t];
      insert.pba = edge_pba[t];
      inserts.push_back(insert);
      probes.delete();
      probe.at = 24;
      probe.lane = lane;
      probe.fp = edge_fresh[t];
      probe.lba = random48();
      probes.push_back(probe);
      timed_trial(probes, inserts, -1, 0);

      taken = insert_edges.size() == 1 ? insert_edges[0] - last_block_edge[lane] : NEVER;
      if (taken != INSERT_SEEN_LAST)
        fail($sformatf("bench: update_prev_cycle insert planned at the read edge was taken at T - L = %0d", taken));
      outcome = probe_outcome(lane, probe.lba, probe.fp, pba);
      if (outcome != 1 || pba != edge_pba[t])
        fail($sformatf("update_prev_cycle read edge in slice %0d way %0d: new tag gave %s", t / WAYS, t % WAYS,
                       outcome_text(lane, outcome, pba)));
      settle();
    end

    // Every update holds once drained
    for (int t = 0; t < SLICES * WAYS; t++)
      checked.push_back(edge_fresh[t]);
    for (int t = 0; t < SINGLES; t++)
      checked = {checked, fresh[t], t % KINDS == 0 ? tags[t][(t / KINDS) % WAYS] : target[t]};
    for (int t = 0; t < MERGES; t += 2)
      checked = {checked, merge_fresh[t], merge_tags[t][merge_way[t]]};
    foreach (checked[i])
      push_block(i % LANES, checked[i], random48(), 0, 1'b0);
    wait_hosts();
  endtask

  // IDLE CLOSE MEETING A BLOCK
  // One lane sends blocks a, b and c of a stored run with their last beats
  // IDLE_LIMIT + 1 edges apart, so that b, and c after it, reach the
  // coalescer in the cycle in which the extent before them expires.
  localparam int IDLE_EDGE_FIRST = 16;
  localparam int IDLE_EDGE_LAST = 23;
  localparam int FLUSH_REACH = 9;           // latest L in a flush, before W
  // A write posted after edge e, with e + 1 a reg_clk edge and the slave idle,
  // is offered at e + 1 and transferred two reg_clk edges later.
  localparam int WRITE_POST_EDGES = 5;

  logic [63:0] idle_edge_fps [$];
  logic [47:0] idle_edge_pba;
  int idle_edge_last [$];
  int idle_edge_write;

  function automatic string plus_text(string name, logic [47:0] offset);
    return offset == 0 ? name : $sformatf("%s+%0d", name, offset);
  endfunction

  function automatic string idle_edge_text(logic [127:0] data, logic [47:0] lba);
    logic [47:0] lba_offset;
    logic [47:0] pba_offset;
    lba_offset = data[47:0] - lba;
    pba_offset = data[95:48] - idle_edge_pba;
    if (data[127:104] == {2'b01, 22'd0} && lba_offset < 48'd8 && pba_offset < 48'd8)
      return $sformatf("extent {%s, %s, %0d}", plus_text("X", lba_offset), plus_text("P", pba_offset), data[103:96]);
    return describe(data);
  endfunction

  // Block c follows b by c_gap edges, none for 0. With flush set, a COMMAND
  // flush is written for W = L_b + 9.
  task automatic idle_edge_trial(int lane, int limit, logic [47:0] lba, int c_gap, logic flush);
    int count;
    int seen;
    int id;
    int limit_edge;
    int end_edge;
    count = c_gap > 0 ? 3 : 2;
    @(negedge core_clk);
    captured_records[lane].delete();
    captured_edges[lane].delete();
    idle_edge_last.delete();
    idle_edge_write = NEVER;
    seen = last_block_edge[lane];

    // L_b even, so that W is a reg_clk edge
    push_block(lane, idle_edge_fps[0], lba, (now + limit) % 2, 1'b0);
    push_block(lane, idle_edge_fps[1], lba + 48'd1, limit + 1 - BLOCK_BEATS, 1'b0);
    if (count == 3)
      push_block(lane, idle_edge_fps[2], lba + 48'd2, c_gap - BLOCK_BEATS, 1'b0);
    id = -1;
    end_edge = NEVER;
    limit_edge = now + 400;
    while (now < end_edge) begin
      if (last_block_edge[lane] != seen) begin
        seen = last_block_edge[lane];
        idle_edge_last.push_back(seen);
        if (idle_edge_last.size() == count)
          end_edge = seen + limit + IDLE_CLOSE_EDGE + 24;
      end
      if (flush && id < 0 && idle_edge_last.size() == 2 && now == idle_edge_last[1] + FLUSH_REACH - WRITE_POST_EDGES)
        id = axi_post(1'b1, REG_COMMAND, 32'h1, 4'hF, 1'b0, 1'b0);
      step(limit_edge, "the idle_edge blocks");
    end
    if (flush) begin
      if (id < 0) begin
        fail("bench: idle_edge flush never posted");
      end else begin
        axi_wait(id);
        idle_edge_write = axi_accept_edge.exists(id) ? axi_accept_edge[id] : NEVER;
        if (axi_status[id] != OKAY)
          fail($sformatf("idle_edge COMMAND write response %0d", axi_status[id]));
      end
    end
    model_hits[lane] += count;
    model_records[lane] += captured_records[lane].size();
  endtask

  // Placement of the last beats and W, which the case needs exactly
  function automatic logic idle_edge_placed(string what, int limit, int c_gap, logic flush);
    logic placed;
    placed = 1'b1;
    if (idle_edge_last[1] - idle_edge_last[0] != limit + 1) begin
      fail($sformatf("%s: bench placed b's last beat at L_a + %0d, needs L_a + IDLE_LIMIT + 1 = L_a + %0d, case not judged",
                     what, idle_edge_last[1] - idle_edge_last[0], limit + 1));
      placed = 1'b0;
    end
    if (c_gap > 0 && idle_edge_last[2] - idle_edge_last[1] != c_gap) begin
      fail($sformatf("%s: bench placed c's last beat at L_b + %0d, needs L_b + %0d, case not judged",
                     what, idle_edge_last[2] - idle_edge_last[1], c_gap));
      placed = 1'b0;
    end
    if (flush && idle_edge_write != idle_edge_last[1] + FLUSH_REACH) begin
      fail($sformatf("%s: bench transferred the COMMAND write at L_b + %0d, needs W = L_b + %0d, case not judged",
                     what, idle_edge_write - idle_edge_last[1], FLUSH_REACH));
      placed = 1'b0;
    end
    return placed;
  endfunction

  function automatic string idle_edge_list(logic [127:0] records [$], logic [47:0] lba);
    string text;
    if (records.size() == 0)
      return "no record";
    text = "";
    foreach (records[i])
      text = {text, i == 0 ? "" : ", ", idle_edge_text(records[i], lba)};
    return text;
  endfunction

  // Records in order. An edge other than NEVER is the L of the block whose
  // idle close must set md_rec_valid at L + IDLE_LIMIT + 22.
  function automatic void idle_edge_expect(string what, int lane, int limit, logic [47:0] lba,
                                           logic [127:0] records [$], string blocks [$], int edges [$]);
    logic same;
    same = captured_records[lane].size() == records.size();
    foreach (records[i])
      same = same && i < captured_records[lane].size() && captured_records[lane][i] == records[i];
    if (!same) begin
      fail($sformatf("%s: records %s, expected %s", what, idle_edge_list(captured_records[lane], lba),
                     idle_edge_list(records, lba)));
      return;
    end
    foreach (records[i])
      if (edges[i] != NEVER && captured_edges[lane][i] != edges[i] + limit + IDLE_CLOSE_EDGE)
        fail($sformatf("%s: %s's record %s set md_rec_valid at L_%s + %0d, expected L_%s + IDLE_LIMIT + %0d = L_%s + %0d",
                       what, blocks[i], idle_edge_text(records[i], lba), blocks[i], captured_edges[lane][i] - edges[i],
                       blocks[i], IDLE_CLOSE_EDGE, blocks[i], limit + IDLE_CLOSE_EDGE));
  endfunction

  // Case 1: b and c each come IDLE_LIMIT + 1 edges after the block before
  // them and find its extent closed. Without c, b's own idle close is timed.
  task automatic idle_edge_hits(int lane, int limit);
    string what;
    logic [47:0] lba;
    logic [127:0] records [$];
    for (int variant = 0; variant < 2; variant++) begin
      what = variant == 0 ? "idle_edge case 1" : "idle_edge case 1 without c";
      what = $sformatf("%s, IDLE_LIMIT %0d, lane %0d", what, limit, lane);
      lba = random48();
      idle_edge_trial(lane, limit, lba, variant == 0 ? limit + 1 : 0, 1'b0);
      if (!idle_edge_placed(what, limit, variant == 0 ? limit + 1 : 0, 1'b0))
        continue;
      records = {extent_record(lba, idle_edge_pba, 1), extent_record(lba + 48'd1, idle_edge_pba + 48'd1, 1)};
      if (variant == 0) begin
        records.push_back(extent_record(lba + 48'd2, idle_edge_pba + 48'd2, 1));
        idle_edge_expect(what, lane, limit, lba, records, '{"a", "b", "c"},
                         '{idle_edge_last[0], NEVER, idle_edge_last[2]});
      end else begin
        idle_edge_expect(what, lane, limit, lba, records, '{"a", "b"}, '{idle_edge_last[0], idle_edge_last[1]});
      end
    end
  endtask

  // Case 2: the flush takes effect at the edge that takes b and closes a by
  // the idle limit. b is in the flushed extent alone, and c, contiguous with
  // b and 16 edges behind it, opens a new one.
  task automatic idle_edge_flush(int lane, int limit);
    string what;
    logic [47:0] lba;
    logic [127:0] records [$];
    what = $sformatf("idle_edge case 2 (flush at W = L_b + %0d), IDLE_LIMIT %0d, lane %0d", FLUSH_REACH, limit, lane);
    lba = random48();
    idle_edge_trial(lane, limit, lba, BLOCK_BEATS, 1'b1);
    if (!idle_edge_placed(what, limit, BLOCK_BEATS, 1'b1))
      return;
    records = {extent_record(lba, idle_edge_pba, 1), extent_record(lba + 48'd1, idle_edge_pba + 48'd1, 1),
               extent_record(lba + 48'd2, idle_edge_pba + 48'd2, 1)};
    idle_edge_expect(what, lane, limit, lba, records, '{"a", "b", "c"}, '{idle_edge_last[0], NEVER, idle_edge_last[2]});
  endtask

  task automatic test_idle_edge();
    int lane;
    watchdog_limit = now + 20000;
    auto_insert = 1'b1;
    insert_percent = 100;
    idle_edge_pba = random48();
    idle_edge_fps = plan_store(3, idle_edge_pba, -1, -1);
    store_all(idle_edge_fps);
    auto_insert = 1'b0;
    for (int i = 0; i < LANES; i++)
      capture[i] = 1'b1;
    for (int limit = IDLE_EDGE_FIRST; limit <= IDLE_EDGE_LAST; limit++) begin
      lane = limit % LANES;
      write_idle_limit(32'(limit));
      idle_edge_hits(lane, limit);
      idle_edge_flush(lane, limit);
    end

    // Nothing may stay open
    for (int i = 0; i < LANES; i++) begin
      captured_records[i].delete();
      captured_edges[i].delete();
    end
    write_idle_limit(32'(DEFAULT_IDLE_LIMIT));
    command(1'b1, 1'b0);
    wait_cycles(40);
    for (int i = 0; i < LANES; i++) begin
      if (captured_records[i].size() > 0)
        fail($sformatf("idle_edge: lane %0d still held %s after its last case", i, describe(captured_records[i][0])));
      model_records[i] += captured_records[i].size();
      capture[i] = 1'b0;
    end
  endtask

  // MAIN
  string test_names [$] = '{"workload", "round_trip", "evict", "counters", "core_reset", "reg_reset", "reset_both",
                            "age_wrap", "extent", "backpressure", "framing", "axil", "queue_same_way",
                            "update_prev_cycle", "idle_edge"};

  function automatic logic known_test(string name);
    foreach (test_names[i])
      if (test_names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "round_trip": test_round_trip();
      "evict": test_evict();
      "counters": test_counters();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_both": test_reset_both();
      "age_wrap": test_age_wrap();
      "extent": test_extent();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "axil": test_axil();
      "queue_same_way": test_queue_same_way();
      "update_prev_cycle": test_update_prev_cycle();
      "idle_edge": test_idle_edge();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Both resets at their minimum length, so that the next test starts as from power-up
  task automatic restart();
    watchdog_limit = now + 4000;
    pulse_both_resets(1'b1);
    default_settings();
    wait_ready();
  endtask

  // One run can chain several tests, named with commas between them
  initial begin
    string list;
    string tests [$];
    int seed;
    int start;
    initialize();
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
    for (int i = 0; i < list.len(); i++) begin
      random_state = random_state ^ 64'(list[i]);
      void'(random64());
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == 8'h2C) begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    test_name = list;
    foreach (tests[i])
      if (!known_test(tests[i])) begin
        fail($sformatf("unknown test %s", tests[i]));
        finish_bench();
      end
    for (int lane = 0; lane < LANES; lane++) begin
      next_lba[lane] = random48();
      next_pba[lane] = {2'(lane), 46'(random48() >> 4)};
    end
    check_crc();
    power_up();
    foreach (tests[i]) begin
      if (i > 0)
        restart();
      note($sformatf("test %s, seed %0d, core ready", tests[i], seed));
      run_test(tests[i]);
      finish_test();
    end
    finish_bench();
  end

endmodule
