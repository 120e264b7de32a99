// ============================================================================
// dmp_top_tb.sv  Self-checking testbench of the demapper top
// ============================================================================

`timescale 1ns/1fs

module dmp_top_tb;

  localparam int     FLEXE_LATENCY      = 3;
  localparam int     LANE_RESET_LATENCY = 10;
  localparam int     STATUS_DELAY       = 32;

  localparam real    LANE_PERIOD        = 1.2161011796;
  localparam real    HCLK_PERIOD        = 2.0;
  localparam real    SCAN_PERIOD        = 10.0;
  localparam int     FRAME_CYCLES       = 1453;

  // Lead thresholds of the held-lead rule, LEAD_MIN + 2 and 63 - 2 cycles
  localparam int     HELD_INSERT        = 9;
  localparam int     HELD_DELETE        = 61;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic           core_clk;
  logic           core_rst_n;
  logic [7:0]     lane_rxclk;
  logic [7:0]     lane_rst_n;
  logic [511:0]   lane_rxdata;
  logic           hclk;
  logic           hresetn;
  logic           ahb_hsel;
  logic           ahb_hwrite;
  logic           ahb_hready;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic           ahb_irq;
  logic [329:0]   flexe_data;
  logic           flexe_valid;
  logic           flexe_cal_sel;
  logic           flexe_cal_start;
  logic           scan_clk;
  logic           scan_en;
  logic           test_mode;
  logic [17:0]    scan_in;
  logic [17:0]    scan_out;

  dmp_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_rxclk      (lane_rxclk),
    .lane_rst_n      (lane_rst_n),
    .lane_rxdata     (lane_rxdata),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .flexe_data      (flexe_data),
    .flexe_valid     (flexe_valid),
    .flexe_cal_sel   (flexe_cal_sel),
    .flexe_cal_start (flexe_cal_start),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "dmp_top_line.svh"
  `include "dmp_top_check.svh"
  `include "dmp_top_ahb.svh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name;
  int      seed;
  real     core_period;
  real     lane_ppm;
  int      skew_spread;
  int      client_slots [8];
  bit      config_done;
  real     lane_phase   [8];
  real     lane_period;
  bit [7:0] client_mask;
  int      released_edges [8];
  realtime marker_sent    [8];
  realtime marker_taken   [8];
  real     watchdog_ns = 80000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A held clock misses its rising edges and keeps its phase
  bit       core_clock_held  = 1'b0;
  bit       lane_clocks_held = 1'b0;
  bit [7:0] lane_clock_held  = 8'h00;

  initial begin
    bit rise;

    core_clk = 1'b0;
    rise = 1'b1;
    wait (config_done);
    forever begin
      #(core_period / 2.0);
      core_clk = rise && !core_clock_held;
      rise = !rise;
    end
  end

  realtime  core_rise_time   = 0.0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  initial begin
    hclk = 1'b0;
    wait (config_done);
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Edges are placed on absolute times, so the ppm offset does not drift
  for (genvar i = 0; i < 8; i++) begin : g_lane
    initial begin
      realtime next_edge;
      bit      rise;

      lane_rxclk[i] = 1'b0;
      rise = 1'b1;
      wait (config_done);
      next_edge = lane_phase[i];
      forever begin
        #(next_edge - $realtime);
        lane_rxclk[i] = rise && !lane_clocks_held && !lane_clock_held[i];
        rise = !rise;
        next_edge = next_edge + lane_period / 2.0;
      end
    end

    // First marker sent after the lane reset, and the first one that the
    // lane takes for certain once its reset and enable synchronizers let go
    always @(posedge lane_rxclk[i]) begin
      if (!lane_rst_n[i]) begin
        released_edges[i] = 0;
        marker_sent[i] = 0.0;
        marker_taken[i] = 0.0;
      end else begin
        released_edges[i]++;
        if (lane_row[i] % ROWS == 0 && marker_sent[i] == 0.0)
          marker_sent[i] = $realtime;
        if (lane_row[i] % ROWS == 0 && marker_taken[i] == 0.0 && released_edges[i] >= 8)
          marker_taken[i] = $realtime;
      end
      lane_word[i] <= lane_next_word(i);
    end

    assign lane_rxdata[64 * i +: 64] = lane_word[i];
  end

  // ==========================================================================
  // Configurations
  // ==========================================================================

  function automatic void shuffle(ref int values [80]);
    int pick;
    int swap;

    for (int i = 79; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = values[i];
      values[i] = values[pick];
      values[pick] = swap;
    end
  endfunction

  // Random TS and slot positions for the given client sizes
  function automatic void build_random_config();
    int order_ts  [80];
    int order_cal [80];
    int next;

    for (int i = 0; i < 80; i++) begin
      order_ts[i] = i;
      order_cal[i] = i;
      cfg_ts[i] = -1;
      cfg_cal[i] = -1;
    end
    shuffle(order_ts);
    shuffle(order_cal);

    next = 0;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < client_slots[c]; k++) begin
        cfg_ts[order_ts[next]] = c;
        cfg_cal[order_cal[next]] = c;
        next++;
      end
    end
    update_client_mask();
  endfunction

  // Clients 2 and 3 take TSs 4k and 4k + 1, so every row carries chunks of
  // both, and share slots 40 to 79. The other clients take the rest.
  function automatic void build_pair_config();
    int order_ts  [80];
    int order_cal [80];
    int others    [6] = '{0, 1, 4, 5, 6, 7};
    int next_ts;
    int next_cal;
    int pair_count;

    for (int i = 0; i < 80; i++) begin
      order_ts[i] = i;
      order_cal[i] = i;
      cfg_ts[i] = -1;
      cfg_cal[i] = -1;
    end
    shuffle(order_ts);
    shuffle(order_cal);

    for (int t = 0; t < 80; t++) begin
      if (t % 4 == 0)
        cfg_ts[t] = 2;
      else if (t % 4 == 1)
        cfg_ts[t] = 3;
    end

    pair_count = 0;
    for (int i = 0; i < 80; i++) begin
      if (order_cal[i] >= 40) begin
        cfg_cal[order_cal[i]] = (pair_count < 20) ? 2 : 3;
        pair_count++;
      end
    end

    next_ts = 0;
    next_cal = 0;
    foreach (others[k]) begin
      for (int n = 0; n < client_slots[others[k]]; n++) begin
        while (order_ts[next_ts] % 4 < 2)
          next_ts++;
        while (order_cal[next_cal] >= 40)
          next_cal++;
        cfg_ts[order_ts[next_ts]] = others[k];
        cfg_cal[order_cal[next_cal]] = others[k];
        next_ts++;
        next_cal++;
      end
    end
    update_client_mask();
  endfunction

  function automatic void update_client_mask();
    for (int c = 0; c < 8; c++) begin
      client_slots[c] = 0;
      for (int s = 0; s < 80; s++)
        if (cfg_cal[s] == c)
          client_slots[c]++;
      client_mask[c] = client_slots[c] > 0;
    end
  endfunction

  // Thresholds in half visits of each client. A client of one or two slots
  // is held by its lead and takes lead thresholds in cycles instead.
  function automatic void set_thresholds(int insert_half_visits, int delete_half_visits);
    for (int c = 0; c < 8; c++) begin
      cfg_insert[c] = insert_half_visits * client_slots[c] / 2;
      cfg_delete[c] = delete_half_visits * client_slots[c] / 2;
      if (client_slots[c] == 1 || client_slots[c] == 2) begin
        cfg_insert[c] = HELD_INSERT;
        cfg_delete[c] = HELD_DELETE;
      end
      if (client_slots[c] == 0)
        cfg_delete[c] = 511;
    end
  endfunction

  function automatic void set_sizes(int s0, int s1, int s2, int s3, int s4, int s5, int s6, int s7);
    client_slots[0] = s0;
    client_slots[1] = s1;
    client_slots[2] = s2;
    client_slots[3] = s3;
    client_slots[4] = s4;
    client_slots[5] = s5;
    client_slots[6] = s6;
    client_slots[7] = s7;
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic release_resets();
    #20.0;
    for (int i = 0; i < 8; i++) begin
      #($urandom_range(100, 3000) * 0.001);
      lane_rst_n[i] = 1'b1;
    end
    core_release_req = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  task automatic wait_running(input bit [7:0] mask, input int timeout_cycles, input string what);
    int waited;

    waited = 0;
    while (!clients_running(mask) && waited < timeout_cycles) begin
      core_cycles(64);
      waited += 64;
    end
    if (!clients_running(mask))
      check_fail($sformatf("%s: clients %b not running after %0d cycles", what, mask & ~running_mask(), waited));
    core_cycles(200);
  endtask

  function automatic bit [7:0] running_mask();
    bit [7:0] mask;

    for (int c = 0; c < 8; c++)
      mask[c] = check_state[c] == RUNNING;
    return mask;
  endfunction

  function automatic void set_strict(bit [7:0] mask);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        disturb_ok[c] = 1'b0;
        garbage_ok[c] = 1'b0;
      end
    end
  endfunction

  function automatic void set_garbage(bit [7:0] mask);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        garbage_ok[c] = 1'b1;
  endfunction

  function automatic void set_disturbed(bit [7:0] mask);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        disturb_ok[c] = 1'b1;
  endfunction

  // Clients that must stop first and then run again
  task automatic wait_restart(input bit [7:0] mask, input longint snapshot [8], input int timeout_cycles,
                              input string what);
    int waited;
    bit done;

    waited = 0;
    do begin
      done = 1'b1;
      for (int c = 0; c < 8; c++)
        if (mask[c] && (restarts[c] == snapshot[c] || check_state[c] != RUNNING))
          done = 1'b0;
      if (!done) begin
        core_cycles(64);
        waited += 64;
      end
    end while (!done && waited < timeout_cycles);
    if (!done)
      check_fail($sformatf("%s: clients did not stop and recover within %0d cycles", what, waited));
    core_cycles(300);
    set_strict(mask);
  endtask

  // Each lane locks at its third marker, the first being the one found by the
  // search, and STATUS shows it within the status delay
  task automatic expect_lock_times();
    logic [31:0] status;
    realtime     earliest;
    realtime     latest;
    realtime     limit;
    bit [7:0]    locked;

    limit = 0.0;
    for (int i = 0; i < 8; i++) begin
      if (marker_taken[i] == 0.0)
        check_fail($sformatf("lane %0d sent no marker before its lock was polled", i));
      else if (marker_taken[i] + 3.0 * ROWS * lane_period > limit)
        limit = marker_taken[i] + 3.0 * ROWS * lane_period;
    end

    reg_read(REG_STATUS, status);
    if (status[7:0] != 8'h00)
      check_fail($sformatf("lanes %b locked before their lock was polled", status[7:0]));
    locked = status[7:0];
    while (locked != 8'hFF && $realtime < limit) begin
      reg_read(REG_STATUS, status);
      for (int i = 0; i < 8; i++) begin
        if (status[i] && !locked[i]) begin
          locked[i] = 1'b1;
          earliest = marker_sent[i] + 2.0 * ROWS * lane_period;
          latest = marker_taken[i] + 2.0 * ROWS * lane_period + 300.0;
          if ($realtime < earliest || $realtime > latest)
            check_fail($sformatf("lane %0d locked at %0.1f ns, expected %0.1f to %0.1f ns", i, $realtime, earliest,
                                 latest));
        end
      end
    end
    if (locked != 8'hFF)
      check_fail($sformatf("lanes %b did not lock by their fourth marker", ~locked));
  endtask

  task automatic start_traffic(input string what);
    release_resets();
    program_all();
    expect_lock_times();
    wait_running(client_mask, 12 * FRAME_CYCLES, what);
    set_strict(client_mask);
  endtask

  task automatic expect_status_running();
    reg_expect(REG_STATUS, {8'h0, client_mask, 7'h0, 1'b1, 8'hFF}, 32'h00FF_01FF);
  endtask

  task automatic expect_clean_counters();
    reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);
    reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF);
    for (int i = 0; i < 8; i++)
      reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'h0, 32'hFFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
  endtask

  task automatic expect_idle_counts();
    logic [31:0] inserted;
    logic [31:0] deleted;
    longint      seen_inserted;
    longint      seen_deleted;

    seen_inserted = 0;
    seen_deleted = 0;
    for (int c = 0; c < 8; c++) begin
      seen_inserted += inserted_idles[c];
      seen_deleted += deleted_idles[c];
    end
    reg_read(REG_INSERT, inserted);
    reg_read(REG_DELETE, deleted);
    $display("%t idles inserted %0d (seen %0d), deleted %0d (seen %0d)", $realtime, inserted, seen_inserted,
             deleted, seen_deleted);
    if (longint'(inserted) < seen_inserted)
      check_fail("INSERT_COUNT below the idles seen inserted");
    if (longint'(deleted) < seen_deleted)
      check_fail("DELETE_COUNT below the idles seen deleted");
  endtask

  function automatic void report_clients();
    for (int c = 0; c < 8; c++)
      if (client_mask[c])
        $display("client %0d: %0d slots, %0d blocks, %0d idles inserted, %0d deleted, %0d restarts", c,
                 client_slots[c], delivered[c], inserted_idles[c], deleted_idles[c], restarts[c]);
  endfunction

  task automatic expect_delivery(input longint minimum);
    for (int c = 0; c < 8; c++)
      if (client_mask[c] && (check_state[c] != RUNNING || delivered[c] < minimum))
        check_fail($sformatf("client %0d delivered %0d blocks and is %s", c, delivered[c],
                             check_state[c] == RUNNING ? "running" : "stopped"));
  endtask

  `include "dmp_top_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8;
    $timeformat(-9, 1, " ns", 12);
    void'($urandom(seed));

    // Resets start high and fall 1 ps later, so that the asynchronous
    // assert of each reset synchronizer sees an edge whatever value the
    // simulator gives its flops and nets at time 0
    core_rst_n = 1'b1;
    lane_rst_n = 8'hFF;
    hresetn = 1'b1;
    #0.001;
    core_rst_n = 1'b0;
    lane_rst_n = 8'h00;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_data_phase = 1'b0;
    flexe_cal_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lane_ppm = 0.0;
    skew_spread = 40;
    set_sizes(10, 10, 10, 10, 10, 10, 10, 10);

    configure_test();

    lane_period = LANE_PERIOD / (1.0 + lane_ppm * 1.0e-6);
    for (int i = 0; i < 8; i++)
      lane_phase[i] = $urandom_range(1, 1216) * 0.001;
    line_setup(253, 40, skew_spread);

    // Straight lanes help to tell a lane fault from a payload fault
    if ($test$plusargs("straight_lanes")) begin
      for (int i = 0; i < 8; i++) begin
        lane_logical[i] = i;
        lane_offset[i] = 0;
        lane_row[i] = lane_row[i] + lane_skew[i];
        lane_skew[i] = 0;
      end
    end
    for (int t = 0; t < 80; t++)
      ts_client[t] = cfg_ts[t];
    config_done = 1'b1;

    $display("test %s seed %0d core period %0.3f ns lane period %0.7f ns (%0.1f ppm) skew %0d words", test_name,
             seed, core_period, lane_period, lane_ppm, skew_spread);
    run_test();

    report_clients();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (config_done);
    #(watchdog_ns - $realtime);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
