// ============================================================================
// dmp_lane_tb.sv  Self-checking testbench of one lane partition
// ============================================================================

`timescale 1ns/1fs

module dmp_lane_tb;

  localparam real         LANE_PERIOD = 1.2161011796;
  localparam real         CORE_PERIOD = 0.8;
  localparam int          ROWS        = 956;
  localparam int          RING        = 4096;
  localparam logic [31:0] FAS         = 32'hF6F6_2828;

  // Lock and status reach core_clk within a few lane and core cycles
  localparam real         STATUS_NS   = 40.0;

  // Unread words that raise dsk_ready
  localparam int          READY_WORDS = 4;

  // Words written into the elastic buffer with core_clk stopped. Test mode
  // writes one more, and the writer sees the reads that follow three lane
  // cycles late, so the 24 entries must keep room for those writes.
  localparam int          HELD_WORDS  = 18;

  // Elastic-buffer entries, the words that can wait unread in it, and the
  // lane cycles after the first read in which the write side still sees it
  // full
  localparam int          EB_DEPTH    = 24;
  localparam int          EB_WAITING  = 4;
  localparam int          EB_SEEN     = 3;

  // Core clock stops of the overflow run. Each stop is 36 words long, and
  // 96 of them move the write pointer one code at a time over two laps of
  // the 48 pointer codes, so the buffer fills from every read position.
  localparam int          STOP_WORDS  = 36;
  localparam int          STOP_COUNT  = 96;
  localparam int          STOP_RUN    = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        lane_rxclk;
  logic        lane_rst_n;
  logic [63:0] lane_rxdata;
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        cfg_enable;
  logic        dsk_rd_en;
  logic        dsk_realign;
  logic [63:0] dsk_rdata;
  logic        dsk_ready;
  logic        dsk_backlog;
  logic        dsk_parked;
  logic [7:0]  dsk_mfas;
  logic        sts_lock;
  logic        sts_bip_err;
  logic        sts_overflow;

  dmp_lane dut (
    .lane_rxclk   (lane_rxclk),
    .lane_rst_n   (lane_rst_n),
    .lane_rxdata  (lane_rxdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_enable   (cfg_enable),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata),
    .dsk_ready    (dsk_ready),
    .dsk_backlog  (dsk_backlog),
    .dsk_parked   (dsk_parked),
    .dsk_mfas     (dsk_mfas),
    .sts_lock     (sts_lock),
    .sts_bip_err  (sts_bip_err),
    .sts_overflow (sts_overflow)
  );

  // ==========================================================================
  // Run settings and shared state
  // ==========================================================================

  // Scalars that the monitors change are set only at their declaration,
  // because Verilator folds a constant assigned earlier in the reading process
  string       test_name;
  int          seed;
  real         lane_period   = LANE_PERIOD;
  real         core_period   = CORE_PERIOD;
  bit          config_done   = 1'b0;
  int          error_count   = 0;
  int          max_print     = 40;
  longint      core_cycle    = 0;
  longint      core_reset_edge = 0;
  bit          read_on       = 1'b0;
  bit          read_running  = 1'b0;
  bit          check_pending = 1'b0;
  longint      expect_row    = 0;
  longint      words_checked = 0;
  int          bip_pulses    = 0;
  bit          last_bip      = 1'b0;
  bit          last_lock     = 1'b0;
  realtime     lock_rise_time = 0.0;
  realtime     lock_fall_time = 0.0;
  bit          realign_req   = 1'b0;
  bit          single_read   = 1'b0;
  bit          read_strobe   = 1'b0;
  bit          first_read_edge = 1'b0;
  longint      lane_reset_edge = 0;
  bit          lane_reset_seen = 1'b0;
  longint      fresh_row     = 0;
  longint      resync_low    = -1;
  longint      resync_high   = -1;
  bit          lane_clock_held = 1'b0;
  bit          core_clock_held = 1'b0;
  bit          capture_reads = 1'b0;
  bit          skip_allowed  = 1'b0;
  int          skips_seen    = 0;
  longint      skipped_words = 0;
  longint      last_skip     = 0;
  logic [63:0] captured_words [$];

  longint      rows_made     = 253 * ROWS;
  longint      lane_row      = 254 * ROWS - 60;
  int          bip_injected  = 0;
  longint      fas_bad_first = -1;
  bit          fas_bad_active = 1'b0;

  logic [63:0] word_ring  [RING];
  int          lane_offset;
  int          lane_number;
  logic [63:0] bip_sum;
  logic [7:0]  bip_last;
  int          fas_bad;
  bit          bip_flip_req;
  longint      marker_row  [256];
  realtime     marker_time [longint];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void check_fail(string text);
    error_count++;
    if (error_count <= max_print)
      $display("%t check failed: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    wait (config_done);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
    end
  end

  initial begin
    lane_rxclk = 1'b0;
    wait (config_done);
    #0.29;
    forever begin
      #(lane_period / 2.0);
      if (lane_rxclk || !lane_clock_held)
        lane_rxclk = ~lane_rxclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Line
  // ==========================================================================

  function automatic void make_row();
    logic [63:0] word;
    logic [31:0] fas_word;
    longint      frame;
    int          row;

    frame = rows_made / ROWS;
    row = int'(rows_made % ROWS);

    if (row == 0) begin
      bip_last = bip_sum[63:56] ^ bip_sum[55:48] ^ bip_sum[47:40] ^ bip_sum[39:32]
               ^ bip_sum[31:24] ^ bip_sum[23:16] ^ bip_sum[15:8]  ^ bip_sum[7:0];
      bip_sum = 64'h0;
      fas_word = FAS;
      if (fas_bad > 0) begin
        if (!fas_bad_active)
          fas_bad_first = frame;
        fas_bad_active = 1'b1;
        fas_word = FAS ^ 32'h0000_4000;
        fas_bad--;
      end else begin
        fas_bad_active = 1'b0;
      end
      word = {fas_word, 8'(frame), 5'b0, 3'(lane_number), bip_last, 8'h00};
      marker_row[int'(frame % 256)] = rows_made;
    end else begin
      word = {$urandom, $urandom};
    end

    bip_sum ^= word;

    // A flipped payload bit shows as a BIP error at the next marker
    if (row == 100 && bip_flip_req) begin
      bip_flip_req = 1'b0;
      bip_injected++;
      word[17] = ~word[17];
    end

    word_ring[int'(rows_made % RING)] = word;
    rows_made++;
  endfunction

  function automatic logic [63:0] next_lane_word();
    logic [127:0] pair;
    longint       n;

    n = lane_row;
    lane_row++;
    while (rows_made <= n)
      make_row();
    if (n % ROWS == 0)
      marker_time[n / ROWS] = $realtime;
    pair = {word_ring[int'((n - 1) % RING)], word_ring[int'(n % RING)]};
    return 64'(pair >> lane_offset);
  endfunction

  always @(posedge lane_rxclk)
    lane_rxdata <= next_lane_word();

  // ==========================================================================
  // Deskew reads and status monitor
  // ==========================================================================

  // Words dropped at a full elastic buffer leave a gap in the rows read.
  // The next word must be a later row, never an earlier or a changed one.
  function automatic void skip_forward();
    longint row;

    row = expect_row + 1;
    while (row < expect_row + 4 * STOP_WORDS && row < rows_made && word_ring[int'(row % RING)] != dsk_rdata)
      row++;
    if (row >= expect_row + 4 * STOP_WORDS || row >= rows_made) begin
      check_fail($sformatf("deskew read after row %0d returned %h, which is no later row", expect_row - 1,
                           dsk_rdata));
    end else begin
      skips_seen++;
      last_skip = row - expect_row;
      skipped_words += last_skip;
      expect_row = row;
    end
  endfunction

  // A strobe gives one read without looking at dsk_ready
  assign dsk_rd_en = ((read_on || single_read) && dsk_ready) || read_strobe;

  always @(posedge core_clk) begin
    core_cycle++;

    // A lane reset ends running once it has reached the core side
    if (lane_reset_seen && core_cycle >= lane_reset_edge + 2) begin
      lane_reset_seen = 1'b0;
      read_running = 1'b0;
    end

    // First word after the lane stopped and locked again while running
    if (check_pending && resync_low >= 0) begin
      expect_row = -1;
      for (longint row = resync_low; row <= resync_high && row < rows_made; row++)
        if (expect_row < 0 && word_ring[int'(row % RING)] == dsk_rdata)
          expect_row = row;
      if (expect_row < 0) begin
        check_fail($sformatf("first read after relock returned %h, not row %0d or %0d", dsk_rdata,
                             resync_low, resync_high));
        expect_row = resync_low;
      end
      resync_low = -1;
    end

    // Read data of the previous cycle's strobe
    if (check_pending) begin
      if (capture_reads)
        captured_words.push_back(dsk_rdata);
      else if (skip_allowed && dsk_rdata != word_ring[int'(expect_row % RING)])
        skip_forward();
      else if (dsk_rdata != word_ring[int'(expect_row % RING)])
        check_fail($sformatf("deskew read of row %0d (frame %0d row %0d) returned %h, expected %h", expect_row,
                             expect_row / ROWS, expect_row % ROWS, dsk_rdata, word_ring[int'(expect_row % RING)]));
      expect_row++;
      words_checked++;
    end
    check_pending = dsk_rd_en && core_rst_n;

    if (read_running && dsk_parked && !first_read_edge)
      check_fail("dsk_parked high while running");
    first_read_edge = 1'b0;

    if (dsk_rd_en && core_rst_n && !read_running) begin
      if (!dsk_parked)
        check_fail("first read without parking");
      else if (marker_row[dsk_mfas] < fresh_row)
        check_fail($sformatf("first read from MFAS %0d, a marker from before the lane reset", dsk_mfas));
      expect_row = marker_row[dsk_mfas];
      read_running = 1'b1;
      first_read_edge = 1'b1;
    end
    if (dsk_rd_en)
      single_read <= 1'b0;

    if (sts_bip_err && core_rst_n) begin
      bip_pulses++;
      if (last_bip)
        check_fail("sts_bip_err high for two cycles");
    end
    last_bip = sts_bip_err;

    if (sts_lock && !last_lock)
      lock_rise_time = $realtime;
    if (!sts_lock && last_lock)
      lock_fall_time = $realtime;
    last_lock = sts_lock;

    if (core_cycle >= core_reset_edge + 2 && !core_rst_n)
      if (dsk_ready || dsk_parked || sts_lock || sts_bip_err || sts_overflow)
        check_fail("partition status high during core reset");

    if (realign_req) begin
      realign_req = 1'b0;
      dsk_realign <= 1'b1;
      read_running = 1'b0;
      check_pending = 1'b0;
    end else begin
      dsk_realign <= 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_edge = core_cycle;
    read_running = 1'b0;
  end

  always @(negedge lane_rst_n) begin
    lane_reset_edge = core_cycle;
    lane_reset_seen = 1'b1;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic realign();
    realign_req = 1'b1;
    core_cycles(3);
  endtask

  // Release the lane reset so that the first word taken when its
  // synchronizer lets go holds a marker; returns that marker's frame
  task automatic lane_reset_to_marker(input int hold_words, input int offset, output longint frame);
    @(posedge lane_rxclk);
    #0.1;
    lane_rst_n = 1'b0;
    if (offset >= 0)
      lane_offset = offset;
    repeat (hold_words)
      @(posedge lane_rxclk);
    do begin
      @(posedge lane_rxclk);
      #0.1;
    end while (lane_row % ROWS != ROWS - 1);
    lane_rst_n = 1'b1;
    frame = (lane_row + 1) / ROWS;
    fresh_row = frame * ROWS;
  endtask

  // Reads in consecutive cycles, whatever dsk_ready shows
  task automatic strobe_reads(input int count);
    @(posedge core_clk);
    #0.1;
    read_strobe = 1'b1;
    repeat (count)
      @(posedge core_clk);
    #0.1;
    read_strobe = 1'b0;
  endtask

  task automatic expect_flags(input int unread, input string what);
    if (dsk_ready != (unread >= 4))
      check_fail($sformatf("%s: dsk_ready %0d with %0d unread words", what, dsk_ready, unread));
    if (dsk_backlog != (unread > 32))
      check_fail($sformatf("%s: dsk_backlog %0d with %0d unread words", what, dsk_backlog, unread));
  endtask

  // Lock must come with the third good marker, counting the first one
  task automatic expect_lock(input longint first_frame, input string what);
    realtime deadline;

    deadline = $realtime + 4.0 * ROWS * lane_period;
    while (!sts_lock && $realtime < deadline)
      core_cycles(8);
    core_cycles(1);
    if (!sts_lock) begin
      check_fail($sformatf("%s: no lock", what));
    end else if (!marker_time.exists(first_frame + 2) || lock_rise_time < marker_time[first_frame + 2]) begin
      check_fail($sformatf("%s: lock %0.1f ns after the first marker, before the third", what,
                           lock_rise_time - marker_time[first_frame]));
    end else if (lock_rise_time > marker_time[first_frame + 2] + STATUS_NS) begin
      check_fail($sformatf("%s: lock %0.1f ns after the third marker", what,
                           lock_rise_time - marker_time[first_frame + 2]));
    end
  endtask

  task automatic expect_parked(input string what);
    int waited;

    waited = 0;
    while (!dsk_parked && waited < 2 * ROWS * 2) begin
      core_cycles(4);
      waited += 4;
    end
    if (!dsk_parked)
      check_fail($sformatf("%s: not parked", what));
    else if (rows_made - marker_row[dsk_mfas] > 2 * ROWS || word_ring[int'(marker_row[dsk_mfas] % RING)][63:32] != FAS)
      check_fail($sformatf("%s: parked on MFAS %0d, which is no recent marker", what, dsk_mfas));
  endtask

  task automatic read_words(input int count, input string what);
    longint start;
    int     waited;

    start = words_checked;
    read_on = 1'b1;
    waited = 0;
    while (words_checked < start + count && waited < 4 * count + 2 * ROWS * 2) begin
      core_cycles(4);
      waited += 4;
    end
    if (words_checked < start + count)
      check_fail($sformatf("%s: %0d of %0d words read", what, words_checked - start, count));
  endtask

  task automatic start_lane(input string what);
    longint first_frame;

    #20.0;
    core_rst_n = 1'b1;
    lane_reset_to_marker(2, -1, first_frame);
    expect_lock(first_frame, what);
    expect_parked(what);
  endtask

  // Words written into the elastic buffer while core_clk is stopped are
  // not seen by the core side, and one scan_clk edge in test mode then
  // overwrites every entry. None of them may reach dsk_rdata.
  task automatic held_through_test_mode(input int stop_row, input string what);
    longint first_row;
    longint held_row;
    int     left_words;
    int     waited;

    // Lane stopped, elastic buffer drained
    do begin
      @(posedge lane_rxclk);
      #0.1;
    end while (lane_row % ROWS != stop_row);
    lane_clock_held = 1'b1;
    core_cycles(32);
    read_on = 1'b0;
    core_cycles(8);
    left_words = READY_WORDS - 1;
    expect_flags(left_words, what);

    // Core stopped, words written
    core_clock_held = 1'b1;
    #(2.0 * core_period);
    lane_clock_held = 1'b0;
    repeat (HELD_WORDS)
      @(posedge lane_rxclk);
    lane_clock_held = 1'b1;
    #(2.0 * lane_period);

    // Both functional clocks are low while test_mode changes, so the clock
    // muxes switch cleanly. scan_en stays 0, so the netlist's scan flops
    // take their functional inputs as the RTL does.
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b0;

    // Reads after test mode
    first_row = expect_row;
    captured_words.delete();
    capture_reads = 1'b1;
    core_clock_held = 1'b0;
    lane_clock_held = 1'b0;
    read_on = 1'b1;
    waited = 0;
    while (captured_words.size() < left_words + HELD_WORDS + 8 && waited < 400) begin
      core_cycles(4);
      waited += 4;
    end
    read_on = 1'b0;
    core_cycles(4);
    capture_reads = 1'b0;

    // Words left in the RAM, then none of the held words
    if (captured_words.size() < left_words + HELD_WORDS + 8) begin
      check_fail($sformatf("%s: %0d words read after test mode", what, captured_words.size()));
    end else begin
      for (int i = 0; i < left_words; i++)
        if (captured_words[i] != word_ring[int'((first_row + i) % RING)])
          check_fail($sformatf("%s: word %0d left in the deskew RAM read as %h, expected row %0d", what, i,
                               captured_words[i], first_row + i));
      for (int i = left_words; i < captured_words.size(); i++)
        for (int held = 0; held < HELD_WORDS; held++) begin
          held_row = first_row + left_words + held;
          if (captured_words[i] == word_ring[int'(held_row % RING)])
            check_fail($sformatf("%s: row %0d, held in the elastic buffer through test mode, read as word %0d", what,
                                 held_row, i));
        end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_lock();
    int     parked_mfas;
    int     pulses;
    int     waited;
    longint first_frame;

    start_lane("lock");

    // Parking follows each new marker until the first read
    parked_mfas = dsk_mfas;
    waited = 0;
    while (!(dsk_parked && dsk_mfas != parked_mfas) && waited < ROWS * 2) begin
      core_cycles(1);
      waited++;
    end
    if (!dsk_parked || dsk_mfas != 8'(parked_mfas + 1))
      check_fail($sformatf("parking did not move from MFAS %0d to the next marker", parked_mfas));
    read_words(ROWS, "lock");

    // BIP errors in two frames
    pulses = bip_pulses;
    bip_flip_req = 1'b1;
    core_cycles(ROWS * 2);
    bip_flip_req = 1'b1;
    core_cycles(ROWS * 4);
    if (bip_pulses - pulses != 2)
      check_fail($sformatf("%0d BIP pulses for 2 errors", bip_pulses - pulses));
    if (bip_injected != 2)
      check_fail("BIP errors not injected");

    // Three bad markers keep lock, the fourth loses it
    fas_bad = 4;
    while (fas_bad_first < 0 || !marker_time.exists(fas_bad_first + 3))
      core_cycles(16);
    core_cycles(64);
    if (sts_lock)
      check_fail("lock kept after four bad markers");
    else if (lock_fall_time < marker_time[fas_bad_first + 3])
      check_fail("lock lost before the fourth bad marker");
    else if (lock_fall_time > marker_time[fas_bad_first + 3] + STATUS_NS)
      check_fail("lock lost late after the fourth bad marker");

    // Search again from the next good marker
    read_on = 1'b0;
    realign();
    expect_lock(fas_bad_first + 4, "relock");
    expect_parked("relock");
    read_words(200, "relock");
  endtask

  task automatic test_resets();
    longint first_frame;

    start_lane("resets");
    read_words(ROWS / 2, "before resets");

    // Core reset alone
    read_on = 1'b0;
    core_cycles($urandom_range(0, 40));
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(8);
    if (!sts_lock)
      check_fail("lane lock not reported after the core reset");
    expect_parked("core reset");
    read_words(ROWS / 2, "core reset");

    // Lane reset alone
    lane_reset_to_marker(12, -1, first_frame);
    core_cycles(8);
    if (sts_lock)
      check_fail("lock kept through the lane reset");
    read_on = 1'b0;
    core_cycles(8);
    realign();
    expect_lock(first_frame, "lane reset");
    expect_parked("lane reset");
    read_words(ROWS / 2, "lane reset");

    // Test mode with words held, then a lane reset. The second pass stops
    // twelve words later in the frame, so that other elastic-buffer entries
    // hold the words.
    for (int pass = 1; pass <= 2; pass++) begin
      held_through_test_mode(ROWS / 2 + 12 * pass, $sformatf("test mode %0d", pass));
      lane_reset_to_marker(12, -1, first_frame);
      core_cycles(16);
      realign();
      expect_lock(first_frame, $sformatf("test mode %0d", pass));
      expect_parked($sformatf("test mode %0d", pass));
      read_words(ROWS / 2, $sformatf("test mode %0d", pass));
    end
  endtask

  task automatic test_overflow();
    realtime read_time;
    realtime rise_time;
    longint  first_frame;

    start_lane("overflow");

    // One read starts the partition, then the RAM fills
    single_read = 1'b1;
    core_cycles(2);
    read_time = $realtime;
    while (!sts_overflow && $realtime < read_time + 200.0 * lane_period)
      core_cycles(1);
    rise_time = $realtime;
    if (!sts_overflow)
      check_fail("no overflow with the RAM full");
    else if (rise_time < read_time + 115.0 * lane_period || rise_time > read_time + 140.0 * lane_period)
      check_fail($sformatf("overflow after %0.1f words", (rise_time - read_time) / lane_period));
    core_cycles(200);
    if (!sts_overflow)
      check_fail("sts_overflow not held");

    realign();
    if (sts_overflow)
      check_fail("sts_overflow kept after dsk_realign");
    expect_parked("after overflow");
    read_words(ROWS / 2, "after overflow");

    // Lane disabled and enabled again
    cfg_enable = 1'b0;
    core_cycles(60);
    if (sts_lock)
      check_fail("lock kept with the lane disabled");
    core_cycles(ROWS * 2);
    if (sts_lock)
      check_fail("lock with the lane disabled");
    read_on = 1'b0;
    realign();

    do begin
      @(posedge lane_rxclk);
      #0.1;
    end while (lane_row % ROWS != ROWS - 20);
    cfg_enable = 1'b1;
    first_frame = (lane_row + 20) / ROWS;
    expect_lock(first_frame, "enable");
    expect_parked("enable");
    read_words(200, "enable");
  endtask

  // Lane reset in mid-traffic with reads going on and no dsk_realign
  task automatic test_lane_reset();
    longint first_frame;

    start_lane("lane reset");
    read_words(ROWS / 2, "before lane reset");

    lane_reset_to_marker(12, -1, first_frame);
    core_cycles(4);
    if (sts_lock)
      check_fail("lock kept through the lane reset");
    expect_lock(first_frame, "lane reset");
    read_words(ROWS / 2, "lane reset");
  endtask

  // RAM held at 127 words, drained one word at a time with the lane stopped
  task automatic test_fill();
    realtime read_time;
    longint  first_frame;
    longint  start;
    int      unread;

    start_lane("fill");

    start = words_checked;
    single_read = 1'b1;
    while (words_checked == start)
      core_cycles(1);
    start = words_checked;
    read_time = $realtime;
    while (!sts_overflow && $realtime < read_time + 200.0 * lane_period)
      core_cycles(1);
    if (!sts_overflow)
      check_fail("no overflow with the RAM full");

    cfg_enable = 1'b0;
    core_cycles(60);
    if (sts_lock)
      check_fail("lock kept with the lane disabled");

    // Flags at every count from 127 down to 4
    unread = 127;
    while (unread > 4) begin
      expect_flags(unread, "drain");
      strobe_reads(1);
      unread--;
      core_cycles(3);
    end
    expect_flags(unread, "drain");

    // dsk_ready promises four words, so three reads follow it while the
    // flag falls and the fourth comes after an idle cycle
    strobe_reads(3);
    strobe_reads(1);
    core_cycles(4);
    expect_flags(0, "drained");
    if (words_checked - start != 127)
      check_fail($sformatf("%0d words read from a full RAM, expected 127", words_checked - start));
    if (!sts_overflow)
      check_fail("sts_overflow not held until dsk_realign");

    // Lane enabled again while the partition keeps running
    do begin
      @(posedge lane_rxclk);
      #0.1;
    end while (lane_row % ROWS != ROWS - 20);
    cfg_enable = 1'b1;
    first_frame = (lane_row + 20) / ROWS;
    resync_low = (first_frame + 2) * ROWS;
    resync_high = resync_low + 1;
    expect_lock(first_frame, "fill relock");
    read_words(ROWS / 2, "fill relock");
    if (dsk_parked)
      check_fail("fill relock: parked without dsk_realign");

    read_on = 1'b0;
    realign();
    if (sts_overflow)
      check_fail("sts_overflow kept after dsk_realign");
  endtask

  // A bad second or third marker returns the lane to the search, and lock
  // then needs three good markers from the next one found
  task automatic test_verify();
    longint first_frame;

    start_lane("verify");
    for (int bad_marker = 1; bad_marker <= 2; bad_marker++) begin
      read_on = 1'b0;
      lane_reset_to_marker(4, -1, first_frame);
      realign();

      while (!marker_time.exists(first_frame + bad_marker - 1))
        core_cycles(16);
      fas_bad = 1;
      while (!marker_time.exists(first_frame + bad_marker))
        core_cycles(16);

      expect_lock(first_frame + bad_marker + 1, $sformatf("bad marker %0d", bad_marker));
      expect_parked($sformatf("bad marker %0d", bad_marker));
      read_words(200, $sformatf("bad marker %0d", bad_marker));
    end
  endtask

  // Lock and read at every bit offset
  task automatic test_offsets();
    longint first_frame;

    start_lane("offsets");
    for (int offset = 0; offset < 64; offset++) begin
      read_on = 1'b0;
      lane_reset_to_marker(4, offset, first_frame);
      realign();
      expect_lock(first_frame, $sformatf("offset %0d", offset));
      expect_parked($sformatf("offset %0d", offset));
      read_words(24, $sformatf("offset %0d", offset));
    end
  endtask

  // Core clock stopped while the lane writes on, so the elastic buffer fills
  // and drops the words that arrive while it is full. The partition keeps
  // running on the words that the buffer kept.
  task automatic test_buffer_overflow();
    longint  first_position;
    longint  position;
    longint  skips;
    realtime fall_time;
    int      pulses;
    int      waited;
    int      least;
    int      most;

    start_lane("buffer overflow");
    read_words(ROWS / 2, "before the stops");
    pulses = bip_pulses;
    fall_time = lock_fall_time;
    skip_allowed = 1'b1;
    least = 1000;
    most = 0;

    for (int stop = 0; stop < STOP_COUNT; stop++) begin
      repeat (STOP_RUN)
        @(posedge lane_rxclk);

      // Buffer position of the next write, one code on from the last stop
      if (stop == 0)
        first_position = lane_row - skipped_words;
      do begin
        @(posedge lane_rxclk);
        position = lane_row - skipped_words - first_position - stop;
      end while (position % (2 * EB_DEPTH) != 0);
      #0.1;

      // The overflow is the purpose of this run, so the design's assertions
      // are held off until the write side has seen the reads
      $assertoff(0, dut);
      skips = skips_seen;
      core_clock_held = 1'b1;
      repeat (STOP_WORDS)
        @(posedge lane_rxclk);
      #0.1;
      core_clock_held = 1'b0;
      repeat (8)
        @(posedge lane_rxclk);
      $asserton(0, dut);

      // One gap, as long as the words that found the buffer full
      waited = 0;
      while (skips_seen == skips && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      if (skips_seen != skips + 1) begin
        check_fail($sformatf("stop %0d: %0d gaps in the rows read", stop, skips_seen - skips));
      end else begin
        if (last_skip < least)
          least = int'(last_skip);
        if (last_skip > most)
          most = int'(last_skip);
        if (last_skip < STOP_WORDS - EB_DEPTH || last_skip > STOP_WORDS - EB_DEPTH + EB_WAITING + EB_SEEN)
          check_fail($sformatf("stop %0d: %0d words dropped for %0d stopped lane cycles", stop, last_skip,
                               STOP_WORDS));
      end
      if (!sts_lock || sts_overflow || dsk_parked || !read_running)
        check_fail($sformatf("stop %0d: sts_lock %0d, sts_overflow %0d, dsk_parked %0d, running %0d", stop, sts_lock,
                             sts_overflow, dsk_parked, read_running));
    end
    $display("%0d stops, %0d to %0d words dropped at each", STOP_COUNT, least, most);

    if (lock_fall_time != fall_time)
      check_fail("lock lost during the stops");
    if (bip_pulses != pulses)
      check_fail($sformatf("%0d BIP pulses during the stops", bip_pulses - pulses));

    // Running on with every word in order, then parked again
    skip_allowed = 1'b0;
    read_words(ROWS / 2, "after the stops");
    read_on = 1'b0;
    realign();
    expect_parked("after the stops");
    read_words(ROWS / 2, "parked after the stops");
  endtask

  // Lane reset while lane_rxclk is stopped. The lane side holds its state
  // until the clock returns, and takes the reset at its first edge. The
  // second pass stops the clock soon after a marker, which the buffer still
  // holds, and the core side may park on it while the lane reports no lock.
  task automatic test_clock_stop();
    longint first_frame;
    longint held_frame;
    int     stop_rows [2] = '{ROWS / 2, 20};

    start_lane("clock stop");
    read_words(ROWS / 2, "before the clock stop");

    foreach (stop_rows[pass]) begin
      do begin
        @(posedge lane_rxclk);
        #0.1;
      end while (lane_row % ROWS != stop_rows[pass]);
      held_frame = lane_row / ROWS;
      lane_clock_held = 1'b1;
      core_cycles(32);

      // Reset begun and ended with the clock stopped
      lane_rst_n = 1'b0;
      core_cycles(8);
      if (sts_lock || dsk_parked || dsk_ready)
        check_fail($sformatf("pass %0d, lane reset with the clock stopped: sts_lock %0d, dsk_parked %0d, dsk_ready %0d",
                             pass, sts_lock, dsk_parked, dsk_ready));
      read_on = 1'b0;
      lane_rst_n = 1'b1;
      core_cycles(16);
      if (!sts_lock)
        check_fail($sformatf("pass %0d, lock not shown again after the lane reset with the clock stopped", pass));
      if (dsk_parked && dsk_mfas != 8'(held_frame))
        check_fail($sformatf("pass %0d, parked on MFAS %0d after the lane reset, not on the marker held in the buffer",
                             pass, dsk_mfas));

      // One lane edge, then stopped again
      lane_clock_held = 1'b0;
      @(posedge lane_rxclk);
      #0.1;
      lane_clock_held = 1'b1;
      core_cycles(64);
      $display("%t pass %0d, after one lane edge: sts_lock %0d, dsk_parked %0d on MFAS %0d", $realtime, pass, sts_lock,
               dsk_parked, dsk_mfas);
      if (sts_lock)
        check_fail($sformatf("pass %0d, lock kept after the first lane edge of the lane reset", pass));
      if (dsk_parked && dsk_mfas != 8'(held_frame))
        check_fail($sformatf("pass %0d, parked on MFAS %0d after the first lane edge, not on the marker held in the buffer",
                             pass, dsk_mfas));

      // Clock back, lock and parking on fresh markers
      first_frame = lane_row / ROWS + 1;
      fresh_row = first_frame * ROWS;
      lane_clock_held = 1'b0;
      realign();
      expect_lock(first_frame, $sformatf("clock stop %0d", pass));
      expect_parked($sformatf("clock stop %0d", pass));
      read_words(ROWS / 2, $sformatf("clock stop %0d", pass));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real period;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "lock";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 1.0)
        lane_period = period;
      else
        core_period = period;
    end
    void'($value$plusargs("max_print=%d", max_print));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // Resets fall after time 0, so that each synchronizer's asynchronous
    // assert sees an edge from any start
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #0.001;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    cfg_enable = 1'b1;
    dsk_realign = 1'b0;
    lane_rxdata = 64'h0;

    lane_number = $urandom_range(0, 7);
    lane_offset = $urandom_range(0, 63);
    bip_sum = 64'h0;
    bip_last = 8'h0;
    fas_bad = 0;
    bip_flip_req = 1'b0;
    for (int m = 0; m < 256; m++)
      marker_row[m] = 0;
    config_done = 1'b1;

    $display("test %s seed %0d lane %0d offset %0d", test_name, seed, lane_number, lane_offset);
    case (test_name)
      "lock":            test_lock();
      "resets":          test_resets();
      "overflow":        test_overflow();
      "offsets":         test_offsets();
      "lane_reset":      test_lane_reset();
      "fill":            test_fill();
      "verify":          test_verify();
      "buffer_overflow": test_buffer_overflow();
      "clock_stop":      test_clock_stop();
      default:           check_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("words checked %0d, BIP pulses %0d", words_checked, bip_pulses);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

endmodule
