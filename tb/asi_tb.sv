module asi_tb;

  import asi_tb_pkg::*;

  localparam real SAMPLE_PERIOD = 40.0;
  localparam real RING_PERIOD = 25.0;
  localparam real RESET_MIN = 320.0;
  localparam int PASS_CYCLES = 2048;
  localparam int SCAN_CHAINS = 37;
  localparam int RESULTS_AFTER_TLAST = 2690;

  real core_period;
  string test;
  string case_root;
  longint watchdog_us;
  int seed;
  string start;
  logic [2:0] start_resets;

  // clocks and resets
  logic core_clk;
  logic sample_clk;
  logic ring_clk;
  logic core_rst_n;
  logic sample_rst_n;
  logic ring_rst_n;

  logic [31:0] sample_tdata;
  logic        sample_tvalid;
  logic        sample_tready;
  logic        sample_tlast;
  logic [63:0] peak_tdata;
  logic        peak_tvalid;
  logic        peak_tready;
  logic        peak_tlast;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  asi_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_tdata(sample_tdata),
    .sample_tvalid(sample_tvalid),
    .sample_tready(sample_tready),
    .sample_tlast(sample_tlast),
    .peak_tdata(peak_tdata),
    .peak_tvalid(peak_tvalid),
    .peak_tready(peak_tready),
    .peak_tlast(peak_tlast),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  asi_tb_sample u_sample (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .core_rst_n(core_rst_n),
    .sample_tdata(sample_tdata),
    .sample_tvalid(sample_tvalid),
    .sample_tready(sample_tready),
    .sample_tlast(sample_tlast)
  );

  asi_tb_peak u_peak (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .peak_tdata(peak_tdata),
    .peak_tvalid(peak_tvalid),
    .peak_tready(peak_tready),
    .peak_tlast(peak_tlast)
  );

  asi_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // case data
  logic [31:0] config_words[16];
  logic [7:0]  codes_used[32];
  logic [63:0] code_even[CODE_INDEXES];
  logic [63:0] code_odd[CODE_INDEXES];
  logic [63:0] hyp_rows[ROWS];
  logic [31:0] pred_rows[ROWS];
  logic [31:0] snapshot_words[MAX_SNAPSHOTS * SNAPSHOT_WORDS];
  logic [7:0]  hyp_new_rows[ROWS];
  logic [63:0] hyp_new_values[ROWS];
  logic [7:0]  pred_new_rows[ROWS];
  logic [31:0] pred_new_values[ROWS];

  string case_name;
  int    case_dwell;
  int    case_threshold;
  int    case_tables;
  int    case_snapshots;
  int    event_table;
  int    hyp_new_count;
  int    pred_new_count;
  int    skip_mask;
  int    reset_flag;
  int    reset_table;
  int    reset_pass;
  int    framing;

  // host view
  int lanes;
  int passes;
  longint core_cycle;
  longint core_edge_ps;
  longint ring_edge_ps;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_ps = now_ps();
  end

  always @(posedge ring_clk) begin
    ring_edge_ps = now_ps();
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    core_clk = 1'b0;
    sample_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycle = 0;
    core_edge_ps = 0;
    ring_edge_ps = 0;
    core_period = 7.142;
    seed = 1;
    watchdog_us = 2000;
    case_root = "tests/cases";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    // the reset runs start from their own reset alone (bit 0 core, bit 1 sample, bit 2 ring)
    if (!$value$plusargs("start=%s", start)) begin
      start = test == "reset_core" ? "core" : test == "reset_sample" ? "sample" : test == "reset_ring" ? "ring" : "all";
    end
    case (start)
      "core": start_resets = 3'b001;
      "sample": start_resets = 3'b010;
      "ring": start_resets = 3'b100;
      "all": start_resets = 3'b111;
      default: begin
        start_resets = 3'b111;
        fail($sformatf("unknown start %s", start));
      end
    endcase
    void'($urandom(seed));
    fork
      run_clock_core();
      run_clock_sample();
      run_clock_ring();
      watchdog();
      run_test();
    join_none
  end

  // unrelated phases: each clock starts after its own random offset, once the resets have fallen
  task automatic run_clock_core();
    #(1.0 + real'($urandom_range(9999)) * core_period / 10000.0);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  endtask

  task automatic run_clock_sample();
    #(1.0 + real'($urandom_range(9999)) * SAMPLE_PERIOD / 10000.0);
    forever begin
      #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
    end
  endtask

  task automatic run_clock_ring();
    #(1.0 + real'($urandom_range(9999)) * RING_PERIOD / 10000.0);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  endtask

  task automatic watchdog();
    #(real'(watchdog_us) * 1000.0);
    keep_going = 1'b0;
    fail($sformatf("watchdog: run %s still going after %0d us", test, watchdog_us));
  endtask

  function automatic void finish_pass();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  task automatic run_test();
    $display("run %s, core_clk %0.3f ns, seed %0d, resets %s first", test, core_period, seed, start);
    case (test)
      "workload": run_workload();
      "predchange": run_predchange();
      "run_stop": run_stop();
      "longdwell": run_plain("longdwell");
      "case": run_plain(case_name);
      "reset_core": run_reset_core();
      "reset_sample": run_reset_sample();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      "tables": run_tables();
      "allrows": run_allrows();
      "ring_fill": run_ring_fill();
      "sweep_ring": run_sweep_ring();
      "reset_sram": run_reset_sram();
      default: fail($sformatf("unknown run %s", test));
    endcase
    if (u_ring.busy()) begin
      u_ring.drain();
    end
    finish_pass();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sample(input int cycles);
    repeat (cycles) @(posedge sample_clk);
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) begin
      config_words[i] = '1;
    end
    for (int i = 0; i < 32; i++) begin
      codes_used[i] = '1;
    end
    for (int i = 0; i < ROWS; i++) begin
      hyp_rows[i] = '1;
      pred_rows[i] = '1;
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "codes_used.hex"}, codes_used);
    $readmemh({folder, "code_even.hex"}, code_even);
    $readmemh({folder, "code_odd.hex"}, code_odd);
    $readmemh({folder, "hyp.hex"}, hyp_rows);
    $readmemh({folder, "pred.hex"}, pred_rows);
    if (config_words[11] == '1 || hyp_rows[ROWS - 1] == '1 || pred_rows[ROWS - 1] == '1 || codes_used[0] == '1) begin
      fail($sformatf("case %s: missing or short files in %s", name, folder));
    end
    case_dwell = int'(config_words[0]);
    case_threshold = int'(config_words[1]);
    case_tables = int'(config_words[2]);
    case_snapshots = int'(config_words[3]);
    event_table = int'(config_words[4]);
    hyp_new_count = int'(config_words[5]);
    pred_new_count = int'(config_words[6]);
    skip_mask = int'(config_words[7]);
    reset_flag = int'(config_words[8]);
    reset_table = int'(config_words[9]);
    reset_pass = int'(config_words[10]);
    framing = int'(config_words[11]);
    if (case_dwell < 1 || case_dwell > 8 || case_tables > MAX_LISTS || case_snapshots > MAX_SNAPSHOTS) begin
      fail($sformatf("case %s: bad config", name));
    end

    for (int i = 0; i < MAX_SNAPSHOTS * SNAPSHOT_WORDS; i++) begin
      snapshot_words[i] = 32'hDEADBEEF;
    end
    $readmemh({folder, "snapshots.hex"}, snapshot_words);
    if (snapshot_words[case_snapshots * SNAPSHOT_WORDS - 1] == 32'hDEADBEEF) begin
      fail($sformatf("case %s: snapshots.hex short", name));
    end

    if (hyp_new_count > 0) begin
      $readmemh({folder, "hyp_new_rows.hex"}, hyp_new_rows);
      $readmemh({folder, "hyp_new_values.hex"}, hyp_new_values);
    end
    if (pred_new_count > 0) begin
      $readmemh({folder, "pred_new_rows.hex"}, pred_new_rows);
      $readmemh({folder, "pred_new_values.hex"}, pred_new_values);
    end

    u_peak.load_expected({folder, "expected.hex"}, case_tables);
    for (int t = 0; t < case_tables; t++) begin
      u_peak.compare[t] = !skip_mask[t];
    end
    u_peak.threshold = 19'(case_threshold);
  endtask

  // Resets fall after time 0, so that every asynchronous reset sees an edge, and before the first
  // clock edge. Those of start_resets fall first; when core_rst_n is not among them it follows
  // 0.5 ns later, still before any clock edge, because only a core reset clears the core logic.
  task automatic power_up();
    #0.1;
    core_rst_n = !start_resets[0];
    sample_rst_n = !start_resets[1];
    ring_rst_n = !start_resets[2];
    if (!start_resets[0]) begin
      #0.5;
      core_rst_n = 1'b0;
    end
    #(RESET_MIN + real'($urandom_range(100)));
    fork
      begin
        #(real'($urandom_range(5000)) / 100.0);
        core_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(5000)) / 100.0);
        sample_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(5000)) / 100.0);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // which: bit 0 core, bit 1 sample, bit 2 ring
  task automatic pulse_resets(input logic [2:0] which, input real length);
    if (which[0]) begin
      core_rst_n = 1'b0;
    end
    if (which[1]) begin
      sample_rst_n = 1'b0;
    end
    if (which[2]) begin
      ring_rst_n = 1'b0;
    end
    #(length);
    if (which[0]) begin
      core_rst_n = 1'b1;
    end
    if (which[1]) begin
      sample_rst_n = 1'b1;
    end
    if (which[2]) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // ring helpers
  function automatic logic [2:0] partition_node(input int partition);
    return 3'(partition + 1);
  endfunction

  task automatic read_register(input logic [7:0] index, output logic [63:0] value);
    u_ring.read(NODE_TOP, TARGET_REGISTERS, index, value);
  endtask

  task automatic check_status(input logic [15:0] value, input string where);
    logic [63:0] status;
    read_register(REG_STATUS, status);
    if (status != {48'h0, value}) begin
      fail($sformatf("%s: STATUS %04h expected %04h", where, status, value));
    end
  endtask

  task automatic read_size();
    logic [63:0] size;
    read_register(REG_SIZE, size);
    lanes = int'(size[7:0]);
    passes = int'(size[15:8]);
    if (lanes < 1 || passes != (64 + lanes - 1) / lanes || size[63:16] != '0) begin
      fail($sformatf("SIZE %016h: %0d lanes, %0d passes", size, lanes, passes));
    end
  endtask

  function automatic bit satellite_used(input int satellite);
    for (int row = 0; row < ROWS; row++) begin
      if (int'(hyp_rows[row][47:40]) == satellite) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < hyp_new_count; i++) begin
      if (int'(hyp_new_values[i][47:40]) == satellite) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // codes by broadcast, both tables; only satellites that some row names
  task automatic load_tables();
    int code;
    for (int i = 0; i < 32 && codes_used[i] != 8'hFF; i++) begin
      code = int'(codes_used[i]);
      for (int w = 0; w < 8; w++) begin
        u_ring.write(NODE_BROADCAST, TARGET_CODE_EVEN, 8'(code * 8 + w), code_even[code * 8 + w]);
        u_ring.write(NODE_BROADCAST, TARGET_CODE_ODD, 8'(code * 8 + w), code_odd[code * 8 + w]);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      u_ring.write(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), hyp_rows[row]);
    end
    for (int satellite = 0; satellite < ROWS; satellite++) begin
      if (satellite_used(satellite)) begin
        u_ring.write(NODE_TOP, TARGET_PREDICTION, 8'(satellite), {32'h0, pred_rows[satellite]});
      end
    end
    u_ring.drain();
  endtask

  // run is set only once every table write has come back
  task automatic start_replay(input int dwell, input int threshold);
    u_ring.write(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(dwell - 1));
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(threshold));
    u_ring.drain();
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'd1);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(threshold), 64'h7FFFF);
    u_ring.read_check(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(dwell - 1), 64'h7);
    u_peak.threshold = 19'(threshold);
  endtask

  task automatic stream_snapshot(input int snapshot);
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      u_sample.push(snapshot_words[snapshot * SNAPSHOT_WORDS + w], w == SNAPSHOT_WORDS - 1);
    end
  endtask

  task automatic stream_snapshots(input int first, input int count);
    for (int s = first; s < first + count; s++) begin
      stream_snapshot(s);
    end
  endtask

  // a list must arrive within the given number of core cycles
  task automatic wait_list(input int count, input int cycles, input string what);
    for (int i = 0; i < cycles && u_peak.lists_received < count; i++) begin
      @(posedge core_clk);
    end
    if (u_peak.lists_received < count) begin
      fail($sformatf("%s: %0d lists after %0d cycles, %0d expected", what, u_peak.lists_received, cycles, count));
    end
  endtask

  function automatic int table_cycles();
    return passes * PASS_CYCLES;
  endfunction

  task automatic write_new_rows();
    for (int i = 0; i < hyp_new_count; i++) begin
      u_ring.write(NODE_TOP, TARGET_HYPOTHESIS, hyp_new_rows[i], hyp_new_values[i]);
      hyp_rows[hyp_new_rows[i]] = hyp_new_values[i];
    end
    for (int i = 0; i < pred_new_count; i++) begin
      u_ring.write(NODE_TOP, TARGET_PREDICTION, pred_new_rows[i], {32'h0, pred_new_values[i]});
      pred_rows[pred_new_rows[i]] = pred_new_values[i];
    end
  endtask

  // every list of the loaded case, with its row rewrites after list event_table
  task automatic play_lists(input int first, input int last, input int received_before);
    for (int t = first; t <= last; t++) begin
      wait_list(received_before + t - first + 1, 2 * table_cycles() + 4096, $sformatf("%s list %0d", case_name, t));
      if (t == event_table && (hyp_new_count > 0 || pred_new_count > 0)) begin
        write_new_rows();
      end
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    power_up();
    stream_snapshots(0, case_snapshots);
    load_tables();
    read_size();
    start_replay(case_dwell, case_threshold);
  endtask

  task automatic check_lists_done(input int tables);
    if (u_peak.lists_checked + skipped_lists() < case_tables) begin
      fail($sformatf("%s: %0d lists checked of %0d", case_name, u_peak.lists_checked, case_tables));
    end
    u_ring.drain();
    wait_core(300);
    check_status(16'(tables), {case_name, " at the end"});
  endtask

  function automatic int skipped_lists();
    int count;
    count = 0;
    for (int t = 0; t < case_tables; t++) begin
      count += skip_mask[t];
    end
    return count;
  endfunction

  task automatic run_plain(input string name);
    start_case(name);
    play_lists(0, case_tables - 1, 0);
    check_lists_done(case_tables);
  endtask

  // sustained workload
  task automatic run_workload();
    longint span;
    int pass_cycles;
    start_case("workload");
    play_lists(0, case_tables - 1, 0);

    // the peak stream is always ready, so a list completes a fixed time after its table ends;
    // the spacing of list completions over the tables after the first, divided by the passes
    // of a table read from SIZE, is the mean spacing of pass starts
    span = u_peak.list_cycle[case_tables - 1] - u_peak.list_cycle[0];
    if ((case_tables - 1) * passes < 4) begin
      fail("workload: fewer than four passes measured");
    end
    pass_cycles = int'(span / longint'((case_tables - 1) * passes));
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pass_cycles > PASS_CYCLES) begin
      fail($sformatf("workload: %0d core cycles between pass starts, at most %0d allowed", pass_cycles, PASS_CYCLES));
    end

    check_lists_done(case_tables);
    check_store_rows();
  endtask

  // store rows of the ranked entries of the last list
  task automatic check_store_rows();
    logic [63:0] peak;
    logic [63:0] row;
    int index;
    int sum0;
    int sum1;
    int phase;
    for (int i = 0; i < LIST_WORDS; i++) begin
      peak = u_peak.last_list[i];
      if (!peak[63]) begin
        break;
      end
      index = int'(peak[47:40]);
      u_ring.read(partition_node(index / 64), TARGET_STORE, 8'(index % 64), row);
      sum0 = int'(row[18:0]);
      sum1 = int'(row[37:19]);
      phase = int'(hyp_rows[index][15:5]);
      if (sum1 > sum0) begin
        phase = (phase + 1) % 2048;
      end
      if (row[63:42] != '0 || int'(row[41:38]) != case_dwell || (sum0 > sum1 ? sum0 : sum1) != int'(peak[18:0])
          || phase != int'(peak[39:29])) begin
        fail($sformatf("store row %0d: %016h against peak %016h", index, row, peak));
      end
    end
  endtask

  // new predictions after list 0, then the peak stream held mid-list for longer than a table
  task automatic run_predchange();
    logic [63:0] status;
    logic [63:0] later;
    start_case("predchange");
    play_lists(0, 0, 0);
    u_peak.ready_mode = READY_RANDOM;
    u_peak.ready_percent = 40;
    wait (u_peak.current_count >= 5);
    u_peak.ready_mode = READY_LOW;

    // the replay holds, and nothing moves on the peak stream
    wait_core(table_cycles() + 2 * PASS_CYCLES);
    read_register(REG_STATUS, status);
    wait_core(table_cycles());
    read_register(REG_STATUS, later);
    if (!status[15] || status[11:0] < 12'd2 || later != status) begin
      fail($sformatf("stall: STATUS %04h then %04h while the peak stream is held", status[15:0], later[15:0]));
    end
    if (u_peak.lists_received != 1) begin
      fail("stall: a list moved while peak_tready was low");
    end

    u_peak.ready_mode = READY_RANDOM;
    u_peak.ready_percent = 70;
    play_lists(1, case_tables - 1, 1);
    check_lists_done(case_tables);
  endtask

  // The rewrite case's tables run back to back with snapshots waiting. Run is cleared in the last
  // pass of table 2, long after table 3's first pass has been dispatched. Row 5 is written in pass 4
  // of table 2 instead of after list 1, so that this dispatch takes its restart flag, and the case's
  // lists still hold because row 5 goes out in pass 0. While the peak stream is always ready, a list
  // ends LIST_LATENCY cycles after the next table starts.
  localparam int LIST_LATENCY = 81;
  localparam int STOP_OFFSET = 1000;

  task automatic run_stop();
    longint      table_start;
    logic [63:0] row;
    start_case("rewrite");
    wait_list(1, 2 * table_cycles() + 4096, "run_stop: list 0");
    wait_list(2, 2 * table_cycles() + 4096, "run_stop: list 1");

    // row 5 in pass 4 of table 2, the clear in pass 5
    table_start = u_peak.list_cycle[1] - LIST_LATENCY;
    wait_core(int'(table_start + 4 * PASS_CYCLES + STOP_OFFSET - core_cycle));
    write_new_rows();
    u_ring.drain();
    wait_core(int'(table_start + 5 * PASS_CYCLES + STOP_OFFSET - core_cycle));
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'd0);
    check_status(16'h7002, "run_stop: run cleared in the last pass of table 2");

    // list 2, then nothing while both halves stay full
    wait_list(3, PASS_CYCLES, "run_stop: list 2 after the clear");
    wait_core(2 * table_cycles());
    if (u_peak.lists_received != 3) begin
      fail($sformatf("run_stop: %0d lists two table times after list 2, 3 expected", u_peak.lists_received));
    end
    check_status(16'h6003, "run_stop: two table times after list 2");

    // table 3 restarts row 5, so its store row holds one snapshot after list 3
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'd1);
    wait_list(4, 2 * table_cycles() + 4096, "run_stop: list 3 after run is set again");
    u_ring.read(partition_node(0), TARGET_STORE, 8'd5, row);
    if (row[63:38] != 26'd1) begin
      fail($sformatf("run_stop: store row 5 %016h after list 3, count %0d, 1 expected", row, row[41:38]));
    end
  endtask

  // stream framing
  task automatic send_random_words(input int count, input bit last);
    for (int w = 0; w < count; w++) begin
      u_sample.push($urandom(), last && w == count - 1);
    end
  endtask

  task automatic wait_sample_idle();
    u_sample.drain();
    wait_sample(4);
    wait_core(16);
  endtask

  // early tlast, a one-word snapshot, and word 511 without tlast, in each half
  task automatic disturb_framing();
    logic [63:0] status;
    send_random_words(100, 1'b1);
    send_random_words(1, 1'b1);
    send_random_words(SNAPSHOT_WORDS + 90, 1'b1);
    wait_sample_idle();
    read_register(REG_STATUS, status);
    if (status[14:12] != 3'b000) begin
      fail($sformatf("tlast: STATUS %04h after bad framing in half 0", status[15:0]));
    end

    stream_snapshot(0);
    wait_sample_idle();
    read_register(REG_STATUS, status);
    if (status[14:13] != 2'b01) begin
      fail($sformatf("tlast: STATUS %04h after snapshot 0", status[15:0]));
    end

    send_random_words(37, 1'b1);
    send_random_words(SNAPSHOT_WORDS + 1, 1'b1);
    wait_sample_idle();
    read_register(REG_STATUS, status);
    if (status[14]) begin
      fail($sformatf("tlast: STATUS %04h, half 1 full after bad framing", status[15:0]));
    end
    stream_snapshot(1);
  endtask

  // registers after a core reset, read in the first cycle that the ring allows
  task automatic check_core_reset_values(input string where);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h0, 64'h1);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'h0, 64'h7FFFF);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_STATUS, 64'h0, '1);
    u_ring.read_check(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'h0, 64'h7);
    u_ring.drain();
  endtask

  // core reset mid-snapshot, then mid-pass with a list and a ring packet in flight;
  // then the whole rewrite case, whose dwell of 4 shows any row left valid
  task automatic run_reset_core();
    int cut;
    load_case("rewrite");
    power_up();
    load_tables();
    read_size();
    start_replay(case_dwell, case_threshold);
    stream_snapshots(0, case_snapshots);
    wait (u_sample.accepted >= 200);
    fork
      pulse_resets(3'b001, RESET_MIN + real'($urandom_range(200)));
      begin
        #1;
        stream_snapshots(0, case_snapshots);
        check_core_reset_values("core reset mid-snapshot");
      end
    join
    start_replay(case_dwell, case_threshold);

    // list 0 stops after four words, and the reset comes once snapshot 2 has left the writer on half 1
    u_peak.ready_mode = READY_RANDOM;
    u_peak.ready_percent = 20;
    wait (u_peak.current_count >= 4);
    u_peak.ready_mode = READY_LOW;
    wait (u_sample.lasts_accepted >= 3);
    wait_sample(4);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h1, 64'h1);
    wait (u_ring.bytes_pending() <= 6);
    cut = u_peak.lists_cut;
    fork
      pulse_resets(3'b001, RESET_MIN + real'($urandom_range(200)));
      begin
        #1;
        u_peak.ready_mode = READY_ALWAYS;
        stream_snapshots(0, case_snapshots);
        check_core_reset_values("core reset mid-pass");
      end
    join
    if (u_peak.lists_cut != cut + 1 || u_peak.lists_received != 0) begin
      fail($sformatf("reset_core: %0d lists received, %0d cut; list 0 should have been cut", u_peak.lists_received, u_peak.lists_cut));
    end

    start_replay(case_dwell, case_threshold);
    play_lists(0, case_tables - 1, 0);
    check_lists_done(case_tables);
  endtask

  // sample reset mid-snapshot, then the abandoned table
  task automatic run_reset_sample();
    logic [63:0] status;
    longint lasts;
    load_case("abandon");
    if (reset_flag == 0 || reset_table < 1) begin
      fail("reset_sample: case has no sample reset after a first table");
    end
    power_up();
    stream_snapshots(0, case_snapshots);
    wait (u_sample.accepted >= 300);
    pulse_resets(3'b010, RESET_MIN + real'($urandom_range(200)));
    stream_snapshots(0, case_snapshots);
    load_tables();
    read_size();
    wait (u_sample.lasts_accepted >= 2);
    wait_sample(2);
    wait_core(12);
    check_status(16'h6000, "reset_sample: both halves after the mid-snapshot reset");
    start_replay(case_dwell, case_threshold);

    // middle of the pass, counted from the previous list
    wait_list(reset_table, 2 * table_cycles() + 4096, "abandon: list before the reset");
    wait_core(reset_pass * PASS_CYCLES + PASS_CYCLES / 2 - 300);
    read_register(REG_STATUS, status);
    if (!status[12] || int'(status[11:0]) != reset_table) begin
      fail($sformatf("abandon: STATUS %04h, table %0d not running", status[15:0], reset_table));
    end
    pulse_resets(3'b010, RESET_MIN + real'($urandom_range(200)));
    check_status(16'(reset_table), "abandon: both halves empty after the sample reset");

    // writer restarts at half 0
    lasts = u_sample.lasts_accepted;
    stream_snapshots(reset_table + 1, case_snapshots - reset_table - 1);
    wait (u_sample.lasts_accepted > lasts);
    wait_sample(2);
    wait_core(12);
    read_register(REG_STATUS, status);
    if (status[14:13] != 2'b01) begin
      fail($sformatf("abandon: STATUS %04h after the first snapshot since the reset", status[15:0]));
    end
    play_lists(reset_table, case_tables - 1, reset_table);
    check_lists_done(case_tables);
  endtask

  // ring reset alone, cutting a packet on its way in and one on its way out
  task automatic ring_reset_in_packet(input logic [18:0] previous, input logic [18:0] value);
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(value));
    wait (u_ring.bytes_pending() <= 5);
    #(real'($urandom_range(2400)) / 100.0);
    fork
      pulse_resets(3'b100, RESET_MIN + real'($urandom_range(200)));
      begin
        #1;
        u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(previous), 64'h7FFFF);
      end
    join
    u_ring.drain();
  endtask

  task automatic ring_reset_out_packet(input logic [18:0] value);
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(value));
    wait (u_ring.incoming_count >= 3);
    #(real'($urandom_range(2400)) / 100.0);
    fork
      pulse_resets(3'b100, RESET_MIN + real'($urandom_range(200)));
      begin
        #1;
        u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(value), 64'h7FFFF);
      end
    join
    u_ring.drain();
  endtask

  // ring resets before and during the phase63 tables, whose snapshots follow bad framing
  task automatic run_reset_ring();
    logic [18:0] other;
    load_case("phase63");
    power_up();
    load_tables();
    read_size();

    // a cut write is dropped, a write whose echo is cut has acted
    other = 19'(case_threshold + 1 + $urandom_range(1000));
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(case_threshold));
    ring_reset_in_packet(19'(case_threshold), other);
    ring_reset_out_packet(other);
    ring_reset_out_packet(19'(case_threshold));
    start_replay(case_dwell, case_threshold);
    disturb_framing();

    // the replay goes on through ring resets
    wait_core(PASS_CYCLES);
    u_ring.read_check(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(case_dwell - 1), 64'h7);
    wait (u_ring.bytes_pending() <= 4);
    fork
      pulse_resets(3'b100, RESET_MIN);
      begin
        #1;
        u_ring.read_check(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(case_dwell - 1), 64'h7);
      end
    join
    u_ring.drain();
    wait_core(PASS_CYCLES);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h1, 64'h1);
    wait (u_ring.incoming_count >= 6);
    fork
      pulse_resets(3'b100, RESET_MIN);
      begin
        #1;
        u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(case_threshold), 64'h7FFFF);
      end
    join
    play_lists(0, case_tables - 1, 0);
    check_lists_done(case_tables);
  endtask

  // minimum-length resets swept over the half-full handshake and over a ring packet
  task automatic wait_snapshot_taken(input longint lasts, input string where);
    for (int i = 0; i < 3 * SNAPSHOT_WORDS && u_sample.lasts_accepted <= lasts; i++) begin
      @(posedge sample_clk);
    end
    if (u_sample.lasts_accepted <= lasts) begin
      fail($sformatf("%s: snapshot not taken by the sample port", where));
    end
  endtask

  task automatic run_reset_min();
    logic [63:0] value;
    logic [18:0] threshold;
    logic [18:0] written;
    logic [2:0]  which;
    int          offset;
    longint      lasts;
    power_up();
    read_size();

    // the half-full flag of half 0 crosses to the core; after a reset that the sample side
    // sees through its synchronizer, the next snapshot must land in half 0 again
    for (int step = 0; step < 9; step++) begin
      which = step < 6 ? 3'b001 : step < 8 ? 3'b010 : 3'b111;
      offset = step < 5 ? step : step == 5 ? 6 : step == 6 ? 0 : step == 7 ? 3 : 2;
      lasts = u_sample.lasts_accepted;
      send_random_words(SNAPSHOT_WORDS, 1'b1);
      wait_snapshot_taken(lasts, $sformatf("reset_min step %0d", step));
      wait_core(offset);
      #(real'($urandom_range(999)) * core_period / 1000.0);
      pulse_resets(which, RESET_MIN);
      check_status(16'h0000, $sformatf("reset_min step %0d: after reset %03b", step, which));
      if (which[0]) begin
        lasts = u_sample.lasts_accepted;
        send_random_words(SNAPSHOT_WORDS, 1'b1);
        wait_snapshot_taken(lasts, $sformatf("reset_min step %0d: snapshot after the reset", step));
        wait_sample(2);
        wait_core(12);
        check_status(16'h2000, $sformatf("reset_min step %0d: half 0 after reset %03b", step, which));
        pulse_resets(3'b010, RESET_MIN);
      end
    end
    lasts = u_sample.lasts_accepted;
    send_random_words(SNAPSHOT_WORDS, 1'b1);
    wait_snapshot_taken(lasts, "reset_min: half 0 after the sweep");
    wait_sample(2);
    wait_core(12);
    check_status(16'h2000, "reset_min: half 0 after the sweep");
    send_random_words(SNAPSHOT_WORDS, 1'b1);
    wait_snapshot_taken(lasts + 1, "reset_min: half 1 after the sweep");
    wait_sample(2);
    wait_core(12);
    check_status(16'h6000, "reset_min: both halves after the sweep");
    pulse_resets(3'b010, RESET_MIN);

    // a write cut anywhere on its way has acted or not; a core reset clears the register
    threshold = '0;
    for (int step = 0; step < 44; step++) begin
      which = step % 4 == 3 ? 3'b111 : step % 2 == 0 ? 3'b001 : 3'b100;
      written = 19'($urandom());
      u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(written));
      wait (u_ring.bytes_pending() <= 9);
      wait_core(3 * step);
      #(real'($urandom_range(999)) * core_period / 1000.0);
      pulse_resets(which, RESET_MIN);
      u_ring.read(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, value);
      if (which[0] ? value[18:0] != '0 : value[18:0] != threshold && value[18:0] != written) begin
        fail($sformatf("reset_min ring step %0d: THRESHOLD %05h after reset %03b, before %05h, written %05h", step, value[18:0], which, threshold, written));
      end
      threshold = value[18:0];
      u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(~threshold));
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(~threshold), 64'h7FFFF);
      threshold = ~threshold;
    end
    check_status(16'h0000, "reset_min: after the ring sweep");
  endtask

  // late predictions, ring traffic through the replay, every store row, and a core reset among the results
  task automatic run_allrows();
    logic [63:0] store_rows[ROWS];
    longint      lasts;
    load_case("allrows");
    for (int row = 0; row < ROWS; row++) begin
      store_rows[row] = '1;
    end
    $readmemh({case_root, "/allrows/store.hex"}, store_rows);
    if (store_rows[ROWS - 1] == '1) begin
      fail("allrows: store.hex missing or short");
    end
    power_up();
    u_sample.idle_noise = 1'b1;
    u_sample.gap_percent = 25;
    stream_snapshot_paused(0);
    load_tables();
    read_size();
    u_ring.write(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(case_dwell - 1));
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(case_threshold));
    u_ring.drain();
    wait (u_sample.lasts_accepted >= 1);
    wait_sample(2);
    wait_core(12);

    // pred.hex predicts rows 0 to 7 exactly, and their own predictions are written just before run.
    // List 0 is right only if the first dispatch waits for a sweep that began after run was set.
    write_new_rows();
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'd1);
    u_peak.threshold = 19'(case_threshold);
    ring_traffic(1, "allrows list 0");
    u_ring.drain();
    check_store_image(store_rows);

    // threshold 0 ranks every result of table 1. Pass 0 of that table inserts from about 2,660 to
    // 2,720 core cycles after the last word of its snapshot, and the reset lands in that window.
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'h0);
    u_ring.drain();
    u_peak.threshold = '0;
    lasts = u_sample.lasts_accepted;
    stream_snapshot(1);
    wait (u_sample.lasts_accepted > lasts);
    wait_core(RESULTS_AFTER_TLAST);
    pulse_resets(3'b001, RESET_MIN);
    check_core_reset_values("allrows: core reset among the results of table 1");
    if (u_peak.lists_received != 1) begin
      fail($sformatf("allrows: %0d lists before the reset, 1 expected", u_peak.lists_received));
    end

    // the first table after the reset, from snapshot 2
    stream_snapshot(2);
    start_replay(case_dwell, case_threshold);
    ring_traffic(2, "allrows list 1");
    if (u_peak.lists_checked != case_tables) begin
      fail($sformatf("allrows: %0d lists checked of %0d", u_peak.lists_checked, case_tables));
    end
    u_ring.drain();
    wait_core(300);
    check_status(16'h0001, "allrows at the end");
  endtask

  // word 511 waits, and sample_tlast is high for one cycle with sample_tvalid low, which must not close the half
  task automatic stream_snapshot_paused(input int snapshot);
    for (int w = 0; w < SNAPSHOT_WORDS - 1; w++) begin
      u_sample.push(snapshot_words[snapshot * SNAPSHOT_WORDS + w], 1'b0);
    end
    u_sample.drain();
    wait_sample(2);
    u_sample.idle_last = 1'b1;
    wait_sample(1);
    u_sample.idle_last = 1'b0;
    wait_sample(4);
    wait_core(12);
    check_status(16'h0000, "allrows: sample_tlast without sample_tvalid before word 511");
    u_sample.push(snapshot_words[(snapshot + 1) * SNAPSHOT_WORDS - 1], 1'b1);
  endtask

  // store reads of partition 2 and code reads of every partition until a list arrives
  task automatic ring_traffic(input int count, input string what);
    longint limit;
    int     code;
    int     line;
    limit = core_cycle + longint'(2 * table_cycles() + 4096);
    for (int i = 0; u_peak.lists_received < count; i++) begin
      if (core_cycle > limit) begin
        fail($sformatf("%s: %0d lists, %0d expected", what, u_peak.lists_received, count));
        break;
      end
      wait (u_ring.bytes_pending() <= 10);
      if (i % 4 == 3) begin
        code = int'(codes_used[$urandom_range(3)]);
        line = code * 8 + $urandom_range(7);
        if (i % 8 == 3) begin
          u_ring.read_check(partition_node((i / 8) % 4), TARGET_CODE_EVEN, 8'(line), code_even[line], '1);
        end else begin
          u_ring.read_check(partition_node((i / 8) % 4), TARGET_CODE_ODD, 8'(line), code_odd[line], '1);
        end
      end else begin
        u_ring.read_check(partition_node(2), TARGET_STORE, 8'($urandom_range(63)), '0, '0);
      end
    end
  endtask

  // every store row against the model, bits 63:42 included
  task automatic check_store_image(input logic [63:0] expected[ROWS]);
    int ids[ROWS];
    logic [63:0] value;
    for (int row = 0; row < ROWS; row++) begin
      u_ring.read_request(partition_node(row / 64), TARGET_STORE, 8'(row % 64), ids[row]);
    end
    for (int row = 0; row < ROWS; row++) begin
      u_ring.read_answer(ids[row], value);
      if (value != expected[row]) begin
        fail($sformatf("store row %0d: %016h expected %016h", row, value, expected[row]));
      end
    end
  endtask

  // The ring input FIFO holds 16 bytes. At the specified clocks the hub empties it faster than the
  // ring fills it, so this run slows core_clk to 100 ns. The host sends 15 bytes in a row once every
  // whole packet has come back, which fills the empty FIFO to 9 bytes and more without overflowing it,
  // and the read pointer moves by 15 between bursts, so the bursts meet it at every position.
  localparam real FILL_CORE_PERIOD = 100.0;
  localparam int FILL_BURST = 15;

  task automatic run_ring_fill();
    logic [18:0] threshold;
    logic [2:0]  dwell;
    core_period = FILL_CORE_PERIOD;
    power_up();
    wait_core(8);
    read_size();
    u_ring.burst_length = FILL_BURST;
    for (int i = 0; i < 24; i++) begin
      threshold = 19'($urandom());
      dwell = 3'($urandom());
      u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, {$urandom(), 13'($urandom()), threshold});
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, 64'(threshold), '1);
      u_ring.write(partition_node(i % 4), TARGET_REGISTERS, REG_DWELL, 64'(dwell));
      u_ring.read_check(partition_node(i % 4), TARGET_REGISTERS, REG_DWELL, 64'(dwell), '1);
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_SIZE, 64'({8'(passes), 8'(lanes)}), '1);
    end
    u_ring.drain();
    if (u_ring.bytes_received != 10 * u_ring.packets_sent) begin
      fail($sformatf("ring_fill: %0d bytes back for %0d packets", u_ring.bytes_received, u_ring.packets_sent));
    end
  endtask

  // The sweep reads a row and asks for its prediction three cycles later, and a ring access to the
  // prediction table in that cycle delays it by one. The first dispatch after run is set reads row 0
  // in the cycle after the sweep reads row 1, so a ring read placed on the cycle of row 1's prediction
  // checks that the sweep still computes row 1 from row 1. The counts are the design's own while
  // nothing else uses the tables. The sweep first reads row 0 SWEEP_START cycles after the cycle in
  // which core_rst_n rises, again every SWEEP_CYCLES, and asks for row 1's prediction ROW1_PREDICTION
  // cycles after that read. Run is written in sweep RUN_SWEEP, the next sweep is the whole one that
  // the dispatch waits for, and the dispatch starts as the one after it begins. The top node reaches
  // a table RING_TO_TABLE cycles after the core cycle in which the ring input takes a packet's last byte.
  localparam int SWEEP_START = 2;
  localparam int SWEEP_CYCLES = 1152;
  localparam int ROW1_PREDICTION = 7;
  localparam int RING_TO_TABLE = 32;
  localparam int RUN_SWEEP = 3;
  localparam int RUN_OFFSET = 400;
  localparam int CHECKED_ROWS = 4;
  localparam longint EDGE_MARGIN_PS = 500;

  function automatic longint core_period_ps();
    return 2 * longint'(core_period * 500.0);
  endfunction

  function automatic longint ring_period_ps();
    return longint'(RING_PERIOD * 1000.0);
  endfunction

  // the ring_clk edge inside the given core cycle, clear of both of its core_clk edges, or -1
  function automatic longint ring_edge_in(input longint cycle);
    longint start;
    longint take_ps;
    start = core_edge_ps + (cycle - core_cycle) * core_period_ps();
    take_ps = ring_edge_ps + (start + EDGE_MARGIN_PS - ring_edge_ps + ring_period_ps() - 1) / ring_period_ps() * ring_period_ps();
    return take_ps <= start + core_period_ps() - EDGE_MARGIN_PS ? take_ps : -1;
  endfunction

  // a prediction read whose last byte the ring input takes at the given ring_clk edge
  task automatic read_prediction_at(input longint take_ps, input logic [7:0] satellite, input string where);
    if (u_ring.busy() || now_ps() > take_ps - 11 * ring_period_ps()) begin
      fail($sformatf("%s: ring not free before the placed read", where));
    end
    #(real'(take_ps - 10 * ring_period_ps() - ring_period_ps() / 2 - now_ps()) / 1000.0);
    u_ring.read_check(NODE_TOP, TARGET_PREDICTION, satellite, {32'h0, pred_rows[satellite]}, '1);
    #(real'(9 * ring_period_ps()) / 1000.0);
    if (u_ring.bytes_pending() != 1) begin
      fail($sformatf("%s: placed read has %0d bytes left one edge early", where, u_ring.bytes_pending()));
    end
    #(real'(ring_period_ps()) / 1000.0);
    if (u_ring.bytes_pending() != 0) begin
      fail($sformatf("%s: placed read not sent in time", where));
    end
  endtask

  task automatic sweep_ring_trial(input int trial, input int offset);
    string       where;
    longint      start;
    longint      target;
    longint      take_ps;
    longint      lasts;
    int          ids[CHECKED_ROWS];
    logic [63:0] value;
    logic [63:0] expected;
    where = $sformatf("sweep_ring trial %0d", trial);

    // core reset, released where the ring can reach the target cycle
    u_ring.drain();
    core_rst_n = 1'b0;
    #(RESET_MIN);
    do begin
      @(posedge core_clk);
      #(core_period / 2.0);
      start = core_cycle + SWEEP_START;
      target = start + (RUN_SWEEP + 2) * SWEEP_CYCLES + ROW1_PREDICTION + offset;
      take_ps = ring_edge_in(target - RING_TO_TABLE);
    end while (take_ps < 0);
    core_rst_n = 1'b1;

    // a snapshot in half 0, then run in the middle of a sweep
    lasts = u_sample.lasts_accepted;
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      u_sample.push($urandom(), w == SNAPSHOT_WORDS - 1);
    end
    wait (u_sample.lasts_accepted > lasts);
    wait_sample(2);
    wait_core(12);
    check_status(16'h2000, {where, ": half 0 before run"});
    if (core_cycle > start + RUN_SWEEP * SWEEP_CYCLES + RUN_OFFSET) begin
      fail($sformatf("%s: snapshot in at cycle %0d, after the planned run write", where, core_cycle - start));
    end
    wait_core(int'(start + RUN_SWEEP * SWEEP_CYCLES + RUN_OFFSET - core_cycle));
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'd1);
    u_ring.drain();

    // the prediction port on the cycle of row 1's prediction, then the first rows long before the
    // sweep passes them again
    read_prediction_at(take_ps, 8'd2, where);
    wait_core(int'(target + 40 - core_cycle));
    for (int row = 0; row < CHECKED_ROWS; row++) begin
      u_ring.read_request(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), ids[row]);
    end
    for (int row = 0; row < CHECKED_ROWS; row++) begin
      u_ring.read_answer(ids[row], value);
      expected = hypothesis_readback(row);
      if (value != expected) begin
        fail($sformatf("%s: hypothesis row %0d %016h expected %016h (mismatch %0d, expected %0d)", where,
                       row, value, expected, value[57:48], expected[57:48]));
      end
    end
    check_status(16'h3000, {where, ": table running"});
  endtask

  function automatic logic [63:0] hypothesis_readback(input int row);
    return {6'h0, 10'(mismatch(hyp_rows[row][47:0], pred_rows[hyp_rows[row][47:40]])), hyp_rows[row][47:0]};
  endfunction

  // Rows 0 and 1 have satellites of their own and mismatches 0 and 256, so row 1 computed from the
  // dispatched row 0 reads back as 0. Trials 1 and 2 place the read a cycle early and a cycle late.
  task automatic run_sweep_ring();
    power_up();
    u_ring.gap_percent = 0;
    u_sample.gap_percent = 0;
    read_size();
    for (int row = 0; row < ROWS; row++) begin
      hyp_rows[row] = random64();
      hyp_rows[row][47:40] = 8'(2 + $urandom_range(13));
    end
    hyp_rows[0][47:40] = 8'd0;
    hyp_rows[1][47:40] = 8'd1;
    for (int satellite = 0; satellite < 16; satellite++) begin
      pred_rows[satellite] = $urandom();
    end
    pred_rows[0] = {8'h0, hyp_rows[0][39:16]};
    pred_rows[1] = {8'h0, hyp_rows[1][39:32] ^ 8'h40, hyp_rows[1][31:16]};
    for (int row = 0; row < ROWS; row++) begin
      u_ring.write(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), hyp_rows[row]);
    end
    for (int satellite = 0; satellite < 16; satellite++) begin
      u_ring.write(NODE_TOP, TARGET_PREDICTION, 8'(satellite), {32'h0, pred_rows[satellite]});
    end
    u_ring.drain();

    for (int trial = 0; trial < 3; trial++) begin
      sweep_ring_trial(trial, trial == 0 ? 0 : trial == 1 ? -1 : 1);
    end
  endtask

  // every register, both tables, each partition's registers and code SRAMs
  task automatic run_tables();
    logic [63:0] value;
    logic [63:0] data;
    logic [63:0] hyp_written[ROWS];
    logic [31:0] pred_written[ROWS];
    logic [63:0] even_written[4][CODE_INDEXES];
    logic [63:0] odd_written[4][CODE_INDEXES];
    bit          changed[ROWS];
    logic [2:0]  dwell[4];
    logic [7:0]  index;
    logic [7:0]  indexes[16];
    logic [7:0]  satellite;
    int          partition;
    power_up();
    read_size();

    // reset values, read-only and unused registers
    check_core_reset_values("tables: after power-up");
    for (int p = 0; p < 4; p++) begin
      u_ring.write(partition_node(p), TARGET_REGISTERS, REG_LANES, random64());
      u_ring.read_check(partition_node(p), TARGET_REGISTERS, REG_LANES, 64'(lanes), 64'hFF);
      u_ring.read_check(partition_node(p), TARGET_REGISTERS, REG_DWELL, 64'h0, 64'h7);
    end
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_STATUS, random64());
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_SIZE, random64());
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_STATUS, 64'h0, '1);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_SIZE, 64'({8'(passes), 8'(lanes)}), '1);
    for (int i = 0; i < 8; i++) begin
      index = i == 0 ? 8'd4 : i == 1 ? 8'd255 : 8'(4 + $urandom_range(251));
      u_ring.write(NODE_TOP, TARGET_REGISTERS, index, random64());
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, index, 64'h0, '1);
      index = 8'($urandom_range(255));
      u_ring.write(NODE_TOP, 2'd3, index, random64());
      u_ring.read_check(NODE_TOP, 2'd3, index, 64'h0, '1);
      index = i == 0 ? 8'd2 : i == 1 ? 8'd255 : 8'(2 + $urandom_range(253));
      partition = i % 4;
      u_ring.write(partition_node(partition), TARGET_REGISTERS, index, random64());
      u_ring.read_check(partition_node(partition), TARGET_REGISTERS, index, 64'h0, '1);
    end
    for (int i = 0; i < 4; i++) begin
      data = random64();
      u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, data);
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_THRESHOLD, data, 64'h7FFFF);
    end
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h1);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h1, 64'h1);
    u_ring.write(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h0);
    u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_CONTROL, 64'h0, 64'h1);

    // nodes 5 and 6 belong to nobody
    u_ring.write(3'd5, TARGET_REGISTERS, REG_DWELL, 64'h5);
    u_ring.read_check(3'd6, TARGET_REGISTERS, REG_DWELL, 64'h0, '1);
    u_ring.write(3'd6, TARGET_REGISTERS, REG_DWELL, 64'h3);
    for (int p = 0; p < 4; p++) begin
      u_ring.read_check(partition_node(p), TARGET_REGISTERS, REG_DWELL, 64'h0, 64'h7);
    end

    // DWELL by position, then by broadcast
    for (int p = 0; p < 4; p++) begin
      dwell[p] = 3'($urandom());
      u_ring.write(partition_node(p), TARGET_REGISTERS, REG_DWELL, 64'(dwell[p]));
    end
    for (int p = 0; p < 4; p++) begin
      u_ring.read_check(partition_node(p), TARGET_REGISTERS, REG_DWELL, 64'(dwell[p]), 64'h7);
    end
    u_ring.read_check(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(dwell[3]), 64'h7);
    dwell[0] = 3'($urandom());
    u_ring.write(NODE_BROADCAST, TARGET_REGISTERS, REG_DWELL, 64'(dwell[0]));
    for (int p = 0; p < 4; p++) begin
      u_ring.read_check(partition_node(p), TARGET_REGISTERS, REG_DWELL, 64'(dwell[0]), 64'h7);
    end

    // prediction table, bits 63:32 read 0
    for (int row = 0; row < ROWS; row++) begin
      data = random64();
      pred_written[row] = data[31:0];
      u_ring.write(NODE_TOP, TARGET_PREDICTION, 8'(row), data);
    end
    for (int row = 0; row < ROWS; row++) begin
      u_ring.read_check(NODE_TOP, TARGET_PREDICTION, 8'(row), {32'h0, pred_written[row]}, '1);
    end

    // hypothesis table, bits 63:48 from the sweep; then new predictions reach their rows
    for (int row = 0; row < ROWS; row++) begin
      hyp_written[row] = random64();
      changed[row] = 1'b1;
      u_ring.write(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), hyp_written[row]);
    end
    u_ring.drain();
    wait_core(3 * 512);
    check_hypothesis_rows(hyp_written, pred_written, changed);
    for (int row = 0; row < ROWS; row++) begin
      changed[row] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      satellite = hyp_written[$urandom_range(ROWS - 1)][47:40];
      pred_written[satellite] = $urandom();
      u_ring.write(NODE_TOP, TARGET_PREDICTION, satellite, {32'h0, pred_written[satellite]});
      for (int row = 0; row < ROWS; row++) begin
        changed[row] |= hyp_written[row][47:40] == satellite;
      end
    end
    u_ring.drain();
    wait_core(3 * 512);
    check_hypothesis_rows(hyp_written, pred_written, changed);

    // code SRAMs: some indexes by broadcast, read from every partition, then by position
    for (int i = 0; i < 16; i++) begin
      indexes[i] = i == 0 ? 8'd0 : i == 1 ? 8'd255 : 8'($urandom());
      data = random64();
      value = random64();
      for (int p = 0; p < 4; p++) begin
        even_written[p][indexes[i]] = data;
        odd_written[p][indexes[i]] = value;
      end
      u_ring.write(NODE_BROADCAST, TARGET_CODE_EVEN, indexes[i], data);
      u_ring.write(NODE_BROADCAST, TARGET_CODE_ODD, indexes[i], value);
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        u_ring.read_check(partition_node(p), TARGET_CODE_EVEN, indexes[i], even_written[p][indexes[i]], '1);
        u_ring.read_check(partition_node(p), TARGET_CODE_ODD, indexes[i], odd_written[p][indexes[i]], '1);
      end
    end
    for (int i = 0; i < 4; i++) begin
      index = indexes[i];
      for (int p = 0; p < 4; p++) begin
        even_written[p][index] = random64();
        odd_written[p][index] = random64();
        u_ring.write(partition_node(p), TARGET_CODE_EVEN, index, even_written[p][index]);
        u_ring.write(partition_node(p), TARGET_CODE_ODD, index, odd_written[p][index]);
      end
      for (int p = 0; p < 4; p++) begin
        u_ring.read_check(partition_node(p), TARGET_CODE_EVEN, index, even_written[p][index], '1);
        u_ring.read_check(partition_node(p), TARGET_CODE_ODD, index, odd_written[p][index], '1);
      end
      u_ring.read_check(NODE_BROADCAST, TARGET_CODE_EVEN, index, even_written[3][index], '1);
      u_ring.read_check(NODE_BROADCAST, TARGET_CODE_ODD, index, odd_written[3][index], '1);
    end

    // the store ignores writes
    for (int p = 0; p < 4; p++) begin
      index = 8'($urandom_range(63));
      u_ring.read(partition_node(p), TARGET_STORE, index, value);
      u_ring.write(partition_node(p), TARGET_STORE, index, ~value);
      u_ring.read_check(partition_node(p), TARGET_STORE, index, value, '1);
    end
    u_ring.drain();
  endtask

  // core resets at offsets across a core_clk period, the last just before an edge, while ring writes
  // reach both tables and the code SRAMs, the sweep runs and a pass fetches codes; every row and
  // code word must then read back as written, and the pin monitors judge each reset
  task automatic run_reset_sram();
    localparam int OFFSETS = 6;
    localparam int WRITES = 12;
    logic [63:0] hyp_written[ROWS];
    logic [31:0] pred_written[ROWS];
    logic [63:0] even_written[4][CODE_INDEXES];
    logic [63:0] odd_written[4][CODE_INDEXES];
    logic [63:0] hyp_other[ROWS];
    logic [31:0] pred_other[ROWS];
    logic [63:0] even_other[4][CODE_INDEXES];
    logic [63:0] odd_other[4][CODE_INDEXES];
    bit          hyp_open[ROWS];
    bit          pred_open[ROWS];
    bit          even_open[4][CODE_INDEXES];
    bit          odd_open[4][CODE_INDEXES];
    bit          all_rows[ROWS];
    int          ids[WRITES];
    int          kinds[WRITES];
    int          places[WRITES];
    int          indexes[WRITES];
    logic [63:0] values[WRITES];
    int          reads[4][2][CODE_INDEXES];
    int          table_reads[2][ROWS];
    logic [63:0] value;
    logic [63:0] data;
    real         offset;
    bit          ok;
    load_case("workload");
    power_up();
    read_size();

    // every row and code word, codes by broadcast
    for (int index = 0; index < CODE_INDEXES; index++) begin
      data = random64();
      value = random64();
      for (int p = 0; p < 4; p++) begin
        even_written[p][index] = data;
        odd_written[p][index] = value;
        even_open[p][index] = 1'b0;
        odd_open[p][index] = 1'b0;
      end
      u_ring.write(NODE_BROADCAST, TARGET_CODE_EVEN, 8'(index), data);
      u_ring.write(NODE_BROADCAST, TARGET_CODE_ODD, 8'(index), value);
    end
    for (int row = 0; row < ROWS; row++) begin
      hyp_written[row] = hyp_rows[row];
      pred_written[row] = pred_rows[row];
      hyp_open[row] = 1'b0;
      pred_open[row] = 1'b0;
      all_rows[row] = 1'b1;
      u_ring.write(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), hyp_written[row]);
      u_ring.write(NODE_TOP, TARGET_PREDICTION, 8'(row), {32'h0, pred_written[row]});
    end
    u_ring.drain();

    for (int trial = 0; trial < OFFSETS; trial++) begin
      // a pass under way on a fresh snapshot
      start_replay(case_dwell, case_threshold);
      stream_snapshot(trial % case_snapshots);
      wait_sample_idle();
      wait_core(1200 + $urandom_range(200));
      u_ring.read_check(NODE_TOP, TARGET_REGISTERS, REG_STATUS, 64'h1000, 64'h1000);
      u_ring.drain();

      // writes to both tables and to code words of every partition, partition 1 among them
      for (int i = 0; i < WRITES; i++) begin
        kinds[i] = i % 4;
        places[i] = i % 4 == 3 ? 1 : $urandom_range(3);
        indexes[i] = $urandom_range(ROWS - 1);
        values[i] = random64();
        case (kinds[i])
          0: u_ring.send(ring_header(NODE_TOP, TARGET_HYPOTHESIS, 1'b0), 8'(indexes[i]), values[i], values[i], '1, ids[i]);
          1: u_ring.send(ring_header(NODE_TOP, TARGET_PREDICTION, 1'b0), 8'(indexes[i]), values[i], values[i], '1, ids[i]);
          2: u_ring.send(ring_header(partition_node(places[i]), TARGET_CODE_EVEN, 1'b0), 8'(indexes[i]), values[i], values[i], '1, ids[i]);
          default: u_ring.send(ring_header(partition_node(places[i]), TARGET_CODE_ODD, 1'b0), 8'(indexes[i]), values[i], values[i], '1, ids[i]);
        endcase
      end
      wait (u_ring.bytes_pending() <= WRITES * 10 / 2);

      // offsets from just after an edge to 20 ps before the next
      offset = trial == OFFSETS - 1 ? core_period - 0.02 : 0.1 + real'(trial) * core_period / real'(OFFSETS);
      @(posedge core_clk);
      #(offset);
      pulse_resets(3'b001, RESET_MIN + real'($urandom_range(200)));

      // a write that came back is in its SRAM; one cut by the reset may or may not be
      for (int i = 0; i < WRITES; i++) begin
        ok = u_ring.answered > ids[i];
        case (kinds[i])
          0: begin
            if (ok) begin
              hyp_written[indexes[i]] = values[i];
              hyp_open[indexes[i]] = 1'b0;
            end else begin
              hyp_other[indexes[i]] = values[i];
              hyp_open[indexes[i]] = 1'b1;
            end
          end
          1: begin
            if (ok) begin
              pred_written[indexes[i]] = values[i][31:0];
              pred_open[indexes[i]] = 1'b0;
            end else begin
              pred_other[indexes[i]] = values[i][31:0];
              pred_open[indexes[i]] = 1'b1;
            end
          end
          2: begin
            if (ok) begin
              even_written[places[i]][indexes[i]] = values[i];
              even_open[places[i]][indexes[i]] = 1'b0;
            end else begin
              even_other[places[i]][indexes[i]] = values[i];
              even_open[places[i]][indexes[i]] = 1'b1;
            end
          end
          default: begin
            if (ok) begin
              odd_written[places[i]][indexes[i]] = values[i];
              odd_open[places[i]][indexes[i]] = 1'b0;
            end else begin
              odd_other[places[i]][indexes[i]] = values[i];
              odd_open[places[i]][indexes[i]] = 1'b1;
            end
          end
        endcase
      end
    end

    // every row and code word, read back with the replay stopped
    for (int row = 0; row < ROWS; row++) begin
      u_ring.read_request(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), table_reads[0][row]);
      u_ring.read_request(NODE_TOP, TARGET_PREDICTION, 8'(row), table_reads[1][row]);
    end
    for (int row = 0; row < ROWS; row++) begin
      u_ring.read_answer(table_reads[0][row], value);
      if (hyp_open[row] && value[47:0] == hyp_other[row][47:0]) begin
        hyp_written[row] = hyp_other[row];
      end else if (value[47:0] != hyp_written[row][47:0]) begin
        fail($sformatf("reset_sram: hypothesis row %0d reads %012h, written %012h", row, value[47:0], hyp_written[row][47:0]));
      end
      u_ring.read_answer(table_reads[1][row], value);
      if (pred_open[row] && value == {32'h0, pred_other[row]}) begin
        pred_written[row] = pred_other[row];
      end else if (value != {32'h0, pred_written[row]}) begin
        fail($sformatf("reset_sram: prediction row %0d reads %016h, written %08h", row, value, pred_written[row]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int index = 0; index < CODE_INDEXES; index++) begin
        u_ring.read_request(partition_node(p), TARGET_CODE_EVEN, 8'(index), reads[p][0][index]);
        u_ring.read_request(partition_node(p), TARGET_CODE_ODD, 8'(index), reads[p][1][index]);
      end
      for (int index = 0; index < CODE_INDEXES; index++) begin
        u_ring.read_answer(reads[p][0][index], value);
        if (!(value == even_written[p][index] || (even_open[p][index] && value == even_other[p][index]))) begin
          fail($sformatf("reset_sram: partition %0d even code word %0d reads %016h, written %016h", p, index, value, even_written[p][index]));
        end
        u_ring.read_answer(reads[p][1][index], value);
        if (!(value == odd_written[p][index] || (odd_open[p][index] && value == odd_other[p][index]))) begin
          fail($sformatf("reset_sram: partition %0d odd code word %0d reads %016h, written %016h", p, index, value, odd_written[p][index]));
        end
      end
    end

    // the sweep's mismatch field from the rows and predictions as they stand
    wait_core(3 * 512);
    check_hypothesis_rows(hyp_written, pred_written, all_rows);
    u_ring.drain();
  endtask

  task automatic check_hypothesis_rows(input logic [63:0] written[ROWS], input logic [31:0] predictions[ROWS], input bit wanted[ROWS]);
    int ids[ROWS];
    logic [63:0] value;
    logic [63:0] expected;
    for (int row = 0; row < ROWS; row++) begin
      if (wanted[row]) begin
        u_ring.read_request(NODE_TOP, TARGET_HYPOTHESIS, 8'(row), ids[row]);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (wanted[row]) begin
        u_ring.read_answer(ids[row], value);
        expected = {6'h0, 10'(mismatch(written[row][47:0], predictions[written[row][47:40]])), written[row][47:0]};
        if (value != expected) begin
          fail($sformatf("hypothesis row %0d: %016h expected %016h", row, value, expected));
        end
      end
    end
  endtask

endmodule
