// ============================================================================
// dmp_top_deskew_tb.sv  Top testbench with deskew RAM write monitors
// ============================================================================

`timescale 1ns/1fs

// The words kept after an overflow are specified at each deskew RAM write port
module dmp_top_deskew_tb;

  // Elastic-buffer entries, and the words that a stop of S lane cycles can
  // drop beyond S - EB_DEPTH (four waiting, three until the read is seen)
  localparam int EB_DEPTH   = 24;
  localparam int EB_MARGIN  = 7;

  // Rows searched back for the first word written, and ahead for a gap
  localparam int SYNC_ROWS  = 64;
  localparam int AHEAD_ROWS = 256;

  // Words written after a stop in which its drops must show. The write
  // side can drop a word again just after it has taken the first one,
  // because the read side sees the write pointer two cycles late when
  // core_clk returns and pauses for a cycle after its first read.
  localparam int STOP_WORDS = 2 * EB_DEPTH;

  dmp_top_tb bench ();

  // ==========================================================================
  // Deskew RAM write ports
  // ==========================================================================

  logic [7:0]  ram_write;
  logic [63:0] ram_data [8];

  assign ram_write = deskew_ports::ram_write;
  assign ram_data  = deskew_ports::ram_data;

  // ==========================================================================
  // Lane cycles between core_clk edges
  // ==========================================================================

  longint lane_edges [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    longint edges = 0;

    always @(posedge bench.lane_rxclk[i])
      edges++;

    assign lane_edges[i] = edges;
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  // Set only at their declaration, because Verilator folds a constant
  // assigned earlier in the reading process
  bit     watching        = 1'b0;
  bit     closed          = 1'b0;
  longint edges_seen [8]  = '{8{0}};
  longint next_row   [8]  = '{8{-1}};
  longint words      [8]  = '{8{0}};
  bit     stop_open  [8]  = '{8{1'b0}};
  int     stop_cycles[8]  = '{8{0}};
  int     stop_edges [8]  = '{8{0}};
  int     stop_left  [8]  = '{8{0}};
  int     stop_drops [8]  = '{8{0}};
  int     stop_gaps  [8]  = '{8{0}};
  int     overflows  [8]  = '{8{0}};

  function automatic logic [63:0] sent_word(int lane, longint row);
    return bench.row_ring[int'(row % bench.RING)][bench.lane_logical[lane]];
  endfunction

  // ==========================================================================
  // Stops and writes
  // ==========================================================================

  // Words dropped after a stop of S lane cycles, S - EB_DEPTH to
  // S - EB_DEPTH + EB_MARGIN of them. Each single core_clk edge inside the
  // stop can free one more entry, which lowers the least by one.
  function automatic void stop_closed(int lane);
    int least;
    int most;

    least = stop_cycles[lane] - EB_DEPTH - stop_edges[lane];
    most  = stop_cycles[lane] - EB_DEPTH + EB_MARGIN;
    if (least < 0)
      least = 0;
    if (stop_drops[lane] < least || stop_drops[lane] > most)
      bench.check_fail($sformatf("lane %0d: %0d words dropped in %0d gaps after a core_clk stop of %0d lane cycles with %0d single edges, expected %0d to %0d",
                                 lane, stop_drops[lane], stop_gaps[lane], stop_cycles[lane], stop_edges[lane], least,
                                 most));
    $display("%t lane %0d: core_clk stop of %0d lane cycles with %0d single edges, %0d words dropped in %0d gaps",
             $realtime, lane, stop_cycles[lane], stop_edges[lane], stop_drops[lane], stop_gaps[lane]);
    stop_left[lane] = 0;
  endfunction

  // A stop runs from a gap of more than EB_DEPTH - EB_MARGIN lane cycles
  // between core_clk edges until the first edge that follows its last one
  // within a lane cycle. Edges with longer gaps are single edges inside it.
  function automatic void stop_began(int lane, int cycles);
    if (stop_left[lane] > 0)
      stop_closed(lane);
    stop_open[lane] = 1'b1;
    stop_cycles[lane] = cycles;
    stop_edges[lane] = 0;
    stop_left[lane] = STOP_WORDS;
    stop_drops[lane] = 0;
    stop_gaps[lane] = 0;
    if (cycles > EB_DEPTH)
      overflows[lane]++;
  endfunction

  function automatic void stop_stepped(int lane, int cycles);
    if (cycles > 1) begin
      stop_cycles[lane] += cycles;
      stop_edges[lane]++;
    end else begin
      stop_open[lane] = 1'b0;
    end
  endfunction

  function automatic void word_written(int lane, logic [63:0] data);
    longint row;

    words[lane]++;

    // First word, a marker, found among the words last sent
    if (next_row[lane] < 0) begin
      row = bench.lane_row[lane] - 1;
      while (row >= bench.lane_row[lane] - SYNC_ROWS && sent_word(lane, row) != data)
        row--;
      if (row < bench.lane_row[lane] - SYNC_ROWS)
        bench.check_fail($sformatf("lane %0d: deskew RAM word %h is none of the last %0d words sent", lane, data,
                                   SYNC_ROWS));
      else
        next_row[lane] = row + 1;
      return;
    end

    // Only a forward gap is allowed, never a repeated or changed word
    if (sent_word(lane, next_row[lane]) != data) begin
      row = next_row[lane] + 1;
      while (row < next_row[lane] + AHEAD_ROWS && row < bench.rows_made && sent_word(lane, row) != data)
        row++;
      if (row >= next_row[lane] + AHEAD_ROWS || row >= bench.rows_made) begin
        bench.check_fail($sformatf("lane %0d: deskew RAM word %h written after row %0d (frame %0d row %0d) is no later word of the lane",
                                   lane, data, next_row[lane] - 1, (next_row[lane] - 1) / bench.ROWS,
                                   (next_row[lane] - 1) % bench.ROWS));
        next_row[lane] = -1;
        return;
      end
      if (stop_left[lane] == 0) begin
        bench.check_fail($sformatf("lane %0d: %0d words missing before deskew RAM word %h (row %0d) with no core_clk stop just before them",
                                   lane, row - next_row[lane], data, row));
      end else begin
        stop_drops[lane] += int'(row - next_row[lane]);
        stop_gaps[lane]++;
      end
      next_row[lane] = row;
    end
    next_row[lane]++;

    if (stop_left[lane] > 0) begin
      stop_left[lane]--;
      if (stop_left[lane] == 0)
        stop_closed(lane);
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // From the release of the lane resets to the first lane reset of the run.
  // Each lane writes one unbroken stream in that time, because it keeps lock.
  always @(posedge bench.core_clk) begin
    int stopped;
    int overflow_stops;

    if (!closed && !watching && bench.lane_rst_n == 8'hFF)
      watching = 1'b1;

    if (watching && bench.lane_rst_n != 8'hFF) begin
      watching = 1'b0;
      closed = 1'b1;
      overflow_stops = 0;
      for (int i = 0; i < 8; i++) begin
        if (stop_left[i] > 0)
          bench.check_fail($sformatf("lane %0d: only %0d deskew RAM words written after a core_clk stop of %0d lane cycles",
                                     i, STOP_WORDS - stop_left[i], stop_cycles[i]));
        if (words[i] == 0)
          bench.check_fail($sformatf("lane %0d: no deskew RAM write before the lane reset", i));
        overflow_stops += overflows[i];
      end
      if (overflow_stops == 0)
        bench.check_fail("no core_clk stop long enough to overflow an elastic buffer before the lane reset");
      if (deskew_ports::probed != 8'hFF)
        bench.check_fail($sformatf("deskew RAM write ports of lanes %b not probed", ~deskew_ports::probed));
    end

    for (int i = 0; i < 8; i++) begin
      stopped = int'(lane_edges[i] - edges_seen[i]);
      edges_seen[i] = lane_edges[i];
      if (watching) begin
        if (stop_open[i])
          stop_stepped(i, stopped);
        else if (stopped > EB_DEPTH - EB_MARGIN)
          stop_began(i, stopped);
        if (ram_write[i])
          word_written(i, ram_data[i]);
      end
    end
  end

  final begin
    if (!closed)
      $display("BENCH FAIL deskew RAM writes were not checked up to a lane reset");
  end

endmodule
