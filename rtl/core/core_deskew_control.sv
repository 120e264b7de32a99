// ============================================================================
// core_deskew_control.sv  Deskew alignment, read pacing and row tags
// ============================================================================

module core_deskew_control #(
  parameter int FRONT_LATENCY   = 5,
  parameter int DSK_READY_WORDS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            dsk_ready,
  input  logic [7:0]            dsk_backlog,
  input  logic [7:0]            dsk_parked,
  input  logic [7:0][7:0]       dsk_mfas,
  input  logic [7:0]            sts_lock,
  input  logic [7:0]            sts_overflow,
  input  logic                  align_error,
  input  logic [7:0]            slip,
  input  logic [7:0]            client_locked,
  input  logic [7:0]            cfg_ts_clients,

  input  logic [79:0][3:0]      cfg_tsmap,
  input  logic [7:0]            cfg_restart,
  input  logic [6:0]            ra_queued,
  input  logic [7:0]            ra_insert_wanted,
  input  logic [7:0]            ra_hold,
  input  logic [79:0][6:0]      cm_current,

  output logic                  dsk_rd_en,
  output logic                  dsk_realign,
  output logic                  dsk_aligned,
  output logic                  dsk_backlog_high,
  output logic                  dsk_insert_stop,
  output logic                  dsk_idle_room,
  output logic                  dsk_map_first,

  output logic                  row_valid,
  output logic [9:0]            row_index,
  output logic                  row_frame_first,
  output logic [7:0][6:0]       row_ts,
  output logic [7:0]            row_data,
  output logic [7:0]            row_assigned,
  output logic [7:0][2:0]       row_client
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Reads not yet seen in the registered dsk_ready: the partition may register
  // its flag, and it is registered again here.
  localparam int READY_LOOP     = 3;

  // Bank write budget of a row. The pacing plans for a four-cycle pool
  // wait, one cycle less than the 12-cycle bound allows, and the rate
  // adapter keeps that cycle as margin.
  localparam int WRITE_BOUND    = 11;
  localparam int PLACE_STAGES   = 2;
  localparam int BANK_COUNT     = 5;
  localparam int QUEUE_WAIT_MAX = WRITE_BOUND - FRONT_LATENCY - PLACE_STAGES;

  // A block waits at most QUEUE_WAIT_MAX cycles in the write pool. The five
  // banks write at most BANK_COUNT * (QUEUE_WAIT_MAX + 1) = 25 blocks in that
  // time, and two cycles of writes are kept back for banks left idle by read
  // row conflicts, so the pool, the row and one inserted idle stay within 15.
  localparam int PACE_LIMIT     = BANK_COUNT * (QUEUE_WAIT_MAX - 1);

  // A row issued now reaches the write pool FRONT_LATENCY + 3 cycles later
  // (read strobe register, front, two placement stages), and ra_queued and
  // its input register here add 2 cycles.
  localparam int PACE_DELAY     = FRONT_LATENCY + 5;

  localparam int ROOM_SPACING   = 16;

  localparam int ROWS           = 956;
  localparam int TS_COUNT       = 80;
  localparam int STUFF_PERIOD   = 476;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [7:0]      ready_q;
  logic [7:0]      parked_q;
  logic [7:0][7:0] mfas_q;
  logic [7:0]      lock_q;
  logic [7:0]      overflow_q;
  logic [6:0]      queued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= '0;
      parked_q   <= '0;
      mfas_q     <= '0;
      lock_q     <= '0;
      overflow_q <= '0;
      queued_q   <= '0;
    end else begin
      ready_q    <= dsk_ready;
      parked_q   <= dsk_parked;
      mfas_q     <= dsk_mfas;
      lock_q     <= sts_lock;
      overflow_q <= sts_overflow;
      queued_q   <= ra_queued;
    end
  end

  // ==========================================================================
  // Alignment state
  // ==========================================================================

  logic       running;
  logic [3:0] holdoff;
  logic       mfas_equal;
  logic       start;
  logic       fail;

  always_comb begin
    mfas_equal = 1'b1;
    for (int lane = 1; lane < 8; lane++) begin
      if (mfas_q[lane] != mfas_q[0]) mfas_equal = 1'b0;
    end
  end

  assign start = !running && (holdoff == 4'd0) && (&lock_q) && (&parked_q) && mfas_equal;
  assign fail  = running && (!(&lock_q) || (|overflow_q) || align_error);

  // Wait after a realign so that stale parked flags clear before the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      holdoff     <= 4'd15;
      dsk_realign <= 1'b0;
    end else begin
      dsk_realign <= fail;
      if (fail) begin
        running <= 1'b0;
        holdoff <= 4'd15;
      end else if (start) begin
        running <= 1'b1;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  assign dsk_aligned = running;

  // ==========================================================================
  // Read qualification
  // ==========================================================================

  // dsk_ready promises DSK_READY_WORDS unread words, so at most that many reads
  // may be outstanding against one sample of it.
  logic [READY_LOOP-2:0] read_history;
  logic [3:0]            reads_unseen;
  logic                  ready_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) read_history <= '0;
    else        read_history <= {read_history[READY_LOOP-3:0], dsk_rd_en};
  end

  always_comb begin
    reads_unseen = {3'd0, dsk_rd_en};
    for (int i = 0; i < READY_LOOP - 1; i++) begin
      reads_unseen = reads_unseen + {3'd0, read_history[i]};
    end
  end

  assign ready_ok = (&ready_q) && (reads_unseen < 4'(DSK_READY_WORDS));

  // ==========================================================================
  // Deskew backlog
  // ==========================================================================

  // Inserts of the larger clients also stop once every lane has had a row
  // ready for READY_RUN cycles in a row, which shows rows held back. Without
  // such rows the slowest lane runs out of words after each read, so the
  // run breaks within a few cycles. At full load the banks write no faster
  // than the output reads, so an idle inserted then only adds a held row
  // and takes lead from every other client, and the held rows reach the
  // clients all at once when one of them stops.
  localparam int READY_RUN = 32;

  logic [5:0] ready_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_run        <= '0;
      dsk_backlog_high <= 1'b0;
      dsk_insert_stop  <= 1'b0;
    end else begin
      if (!running || !ready_ok) begin
        ready_run <= '0;
      end else if (ready_run != 6'(READY_RUN)) begin
        ready_run <= ready_run + 6'd1;
      end
      dsk_backlog_high <= &dsk_backlog;
      dsk_insert_stop  <= (&dsk_backlog) || (ready_run == 6'(READY_RUN));
    end
  end

  // ==========================================================================
  // Frame position of the next generated row
  // ==========================================================================

  logic [9:0] build_row;
  logic       build_first;
  logic [8:0] build_stuff_phase;
  logic [6:0] build_base_ts;
  logic       build_overhead;
  logic       build_stuff;
  logic [2:0] build_stuff_lane;
  logic       build_fire;
  logic       build_payload;
  logic [8:0] next_stuff_phase;
  logic [6:0] next_base_ts;

  assign build_overhead   = (build_row == 10'd0) || (build_row == 10'd239) || (build_row == 10'd478) || (build_row == 10'd717);
  assign build_stuff      = build_stuff_phase >= 9'(STUFF_PERIOD - 8);
  assign build_stuff_lane = 3'(STUFF_PERIOD - 1 - 32'(build_stuff_phase));
  assign build_payload    = build_fire && !build_overhead;

  always_comb begin
    next_stuff_phase = build_stuff_phase + 9'd8;
    if (next_stuff_phase >= 9'(STUFF_PERIOD)) next_stuff_phase = next_stuff_phase - 9'(STUFF_PERIOD);
    next_base_ts = build_base_ts + (build_stuff ? 7'd7 : 7'd8);
    if (next_base_ts >= 7'(TS_COUNT)) next_base_ts = next_base_ts - 7'(TS_COUNT);
  end

  // ==========================================================================
  // TS ring
  // ==========================================================================

  // Entry 0 is the TS of the next payload chunk.  TS numbers of successive
  // chunks run 0..79 and wrap, so each payload row rotates the ring by its
  // chunk count (7 with fixed stuff, else 8) and no 80:1 select is needed.
  // Each TS accumulator starts the frame at its own phase (37 t mod 95), so
  // the stuff chunks of the 80 TSs do not all fall in the first rows.
  logic [6:0] ring_acc [TS_COUNT];
  logic [6:0] ring_cm  [TS_COUNT];
  logic [3:0] ring_map [TS_COUNT];
  logic [7:0] entry_data;
  logic [6:0] entry_acc [8];
  logic       ring_load;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      logic [7:0] sum;
      logic [7:0] wrapped;
      sum               = {1'b0, ring_acc[entry]} + {1'b0, ring_cm[entry]};
      wrapped           = {1'b0, ring_acc[entry]} + {1'b0, ring_cm[entry]} - 8'd95;
      entry_data[entry] = sum >= 8'd95;
      entry_acc[entry]  = entry_data[entry] ? wrapped[6:0] : sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_load) begin
      for (int entry = 0; entry < TS_COUNT; entry++) begin
        ring_acc[entry] <= 7'((37 * entry) % 95);
        ring_cm[entry]  <= cm_current[entry];
        ring_map[entry] <= cfg_tsmap[entry];
      end
    end else if (build_payload) begin
      for (int entry = 0; entry < TS_COUNT; entry++) begin
        int source;
        source = build_stuff ? (entry + 7) % TS_COUNT : (entry + 8) % TS_COUNT;
        if (source < 7 || (source == 7 && !build_stuff)) ring_acc[entry] <= entry_acc[source];
        else                                          ring_acc[entry] <= ring_acc[source];
        ring_cm[entry]  <= ring_cm[source];
        ring_map[entry] <= ring_map[source];
      end
    end
  end

  // ==========================================================================
  // New TS map marker
  // ==========================================================================

  // Mark the row 0 that first loads the TS map of the last apply, because
  // the ring takes a new map only at row 0 and the rate adapter holds the
  // restarted clients until that row. A realign marks the next row 0 again,
  // since the marked row may have been dropped.
  logic map_update;
  logic map_pending;
  logic build_map_first;

  assign map_update      = (cfg_restart != 8'd0);
  assign build_map_first = ring_load && (map_pending || map_update);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_pending <= 1'b1;
    end else begin
      map_pending <= (map_pending && !ring_load) || map_update || fail;
    end
  end

  // ==========================================================================
  // Row flow
  // ==========================================================================

  // Rows move through three stages into two issue slots. A row enters a slot
  // only when the registered slot count shows one free, so every stage moves
  // on registered state alone and the issue decision drives only the slot
  // pointers, the head count and the issued tag.
  logic       flags_valid;
  logic       tags_valid;
  logic       count_valid;
  logic [1:0] slot_count;
  logic       slot_write;
  logic       count_free;
  logic       tags_free;
  logic       flags_free;
  logic       count_load;
  logic       tags_load;
  logic       issue;

  assign slot_write = count_valid && (slot_count != 2'd2);
  assign count_free = !count_valid || slot_write;
  assign tags_free  = !tags_valid || count_free;
  assign flags_free = !flags_valid || tags_free;
  assign count_load = tags_valid && count_free;
  assign tags_load  = flags_valid && tags_free;
  assign build_fire = running && !fail && flags_free;

  // cm_current already holds this frame's Cm table when row 0 is generated
  assign ring_load = build_fire && (build_row == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || start || fail) begin
      flags_valid <= 1'b0;
      tags_valid  <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      if (flags_free) flags_valid <= build_fire;
      if (tags_free)  tags_valid  <= flags_valid;
      if (count_free) count_valid <= tags_valid;
    end
  end

  // ==========================================================================
  // Row generation, stage A (GMP data flags and lane tags)
  // ==========================================================================

  logic [9:0]      flags_row;
  logic            flags_first;
  logic            flags_map_first;
  logic            flags_overhead;
  logic            flags_stuff;
  logic [2:0]      flags_stuff_lane;
  logic [6:0]      flags_base_ts;
  logic [7:0]      flags_data;
  logic [7:0]      flags_assigned;
  logic [7:0][2:0] flags_client;

  logic [7:0][3:0] head_map;
  logic [7:0]      build_data;
  logic [7:0]      build_assigned;
  logic [7:0][2:0] build_client;

  // Chunk of each lane, taken from the ring head before the row is stored
  always_comb begin
    for (int entry = 0; entry < 8; entry++) head_map[entry] = ring_map[entry];
    for (int lane = 0; lane < 8; lane++) begin
      logic       is_stuff;
      logic [2:0] entry;
      is_stuff = build_stuff && (3'(lane) == build_stuff_lane);
      entry    = (build_stuff && 3'(lane) > build_stuff_lane) ? 3'(lane - 1) : 3'(lane);
      if (build_overhead || is_stuff) begin
        build_data[lane]     = 1'b0;
        build_assigned[lane] = 1'b0;
        build_client[lane]   = '0;
      end else begin
        build_data[lane]     = entry_data[entry] && !build_first;
        build_assigned[lane] = head_map[entry][3];
        build_client[lane]   = head_map[entry][3] ? head_map[entry][2:0] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_row         <= '0;
      build_first       <= 1'b1;
      build_stuff_phase <= '0;
      build_base_ts     <= '0;
    end else if (start) begin
      build_row         <= '0;
      build_first       <= 1'b1;
      build_stuff_phase <= '0;
      build_base_ts     <= '0;
    end else begin
      if (build_fire) begin
        if (build_row == 10'(ROWS - 1)) begin
          build_row   <= '0;
          build_first <= 1'b0;
        end else begin
          build_row <= build_row + 10'd1;
        end
        if (build_row == 10'd0) begin
          build_stuff_phase <= '0;
          build_base_ts     <= '0;
        end else if (!build_overhead) begin
          build_stuff_phase <= next_stuff_phase;
          build_base_ts     <= next_base_ts;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_fire) begin
      flags_row        <= build_row;
      flags_first      <= build_first;
      flags_overhead   <= build_overhead;
      flags_stuff      <= build_stuff;
      flags_stuff_lane <= build_stuff_lane;
      flags_base_ts    <= build_base_ts;
      flags_data       <= build_data;
      flags_assigned   <= build_assigned;
      flags_client     <= build_client;
    end
  end

  // ==========================================================================
  // Row generation, stage B (lane TS and client chunk counts)
  // ==========================================================================

  logic [9:0]      tags_row;
  logic            tags_first;
  logic            tags_map_first;
  logic [7:0][6:0] tags_ts;
  logic [7:0]      tags_data;
  logic [7:0]      tags_assigned;
  logic [7:0][2:0] tags_client;
  logic [7:0][3:0] tags_chunks;

  logic [7:0][6:0] lane_ts;
  logic [7:0][3:0] client_chunks;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic       is_stuff;
      logic [2:0] entry;
      logic [7:0] ts_sum;
      is_stuff = flags_stuff && (3'(lane) == flags_stuff_lane);
      entry    = (flags_stuff && 3'(lane) > flags_stuff_lane) ? 3'(lane - 1) : 3'(lane);
      ts_sum   = {1'b0, flags_base_ts} + {5'd0, entry};
      if (ts_sum >= 8'(TS_COUNT)) ts_sum = ts_sum - 8'(TS_COUNT);
      lane_ts[lane] = (flags_overhead || is_stuff) ? 7'd0 : ts_sum[6:0];
    end
  end

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      client_chunks[client] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (flags_data[lane] && flags_assigned[lane] && flags_client[lane] == 3'(client)) begin
          client_chunks[client] = client_chunks[client] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tags_load) begin
      tags_row      <= flags_row;
      tags_first    <= flags_first;
      tags_ts       <= lane_ts;
      tags_data     <= flags_data;
      tags_assigned <= flags_assigned;
      tags_client   <= flags_client;
      tags_chunks   <= client_chunks;
    end
  end

  // ==========================================================================
  // Row generation, stage C (predicted blocks)
  // ==========================================================================

  // Each client's open-block bit count is tracked as in the GMP demapper,
  // slips included, so the block count of a row is exact: a chunk ends a block
  // unless fewer than 2 bits of the block are pending.  Clients without block
  // lock deliver nothing and are not counted, and neither are clients that the
  // rate adapter holds after an apply. A client with no TS in the map restarts
  // its count at 0, as the TS demux restarts its bit position.
  logic [7:0][6:0] track_bits;
  logic [7:0]      client_short;
  logic [7:0][3:0] client_blocks;

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      client_short[client]  = {1'b0, track_bits[client]} < {3'd0, tags_chunks[client], 1'b0};
      client_blocks[client] = tags_chunks[client] - {3'd0, client_short[client]};
    end
  end

  // Both wrapped and unwrapped counts are formed at once, and the sign of the
  // unwrapped one selects
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      track_bits <= '0;
    end else begin
      for (int client = 0; client < 8; client++) begin
        logic signed [8:0] removed;
        logic signed [8:0] remaining;
        logic signed [8:0] wrapped;
        removed   = count_load ? $signed({4'b0, tags_chunks[client], 1'b0}) : 9'sd0;
        remaining = $signed({2'b00, track_bits[client]}) - removed - $signed({8'b0, slip[client]});
        wrapped   = $signed({2'b00, track_bits[client]}) - removed - $signed({8'b0, slip[client]}) + 9'sd66;
        if (!cfg_ts_clients[client]) track_bits[client] <= '0;
        else                         track_bits[client] <= (remaining < 0) ? wrapped[6:0] : remaining[6:0];
      end
    end
  end

  logic [9:0]      count_row;
  logic            count_first;
  logic            count_map_first;
  logic [7:0][6:0] count_ts;
  logic [7:0]      count_data;
  logic [7:0]      count_assigned;
  logic [7:0][2:0] count_client;
  logic [7:0][3:0] count_client_blocks;

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_row           <= tags_row;
      count_first         <= tags_first;
      count_ts            <= tags_ts;
      count_data          <= tags_data;
      count_assigned      <= tags_assigned;
      count_client        <= tags_client;
      count_client_blocks <= client_blocks;
    end
  end

  // ==========================================================================
  // Issue slots
  // ==========================================================================

  logic                 slot_head;
  logic                 slot_tail;
  logic [1:0][9:0]      slot_row;
  logic [1:0]           slot_first;
  logic [1:0]           slot_map_first;
  logic [1:0][7:0][6:0] slot_ts;
  logic [1:0][7:0]      slot_data;
  logic [1:0][7:0]      slot_assigned;
  logic [1:0][7:0][2:0] slot_client;
  logic [1:0][7:0][3:0] slot_client_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n || start || fail) begin
      slot_count <= '0;
      slot_head  <= 1'b0;
      slot_tail  <= 1'b0;
    end else begin
      slot_count <= slot_count + {1'b0, slot_write} - {1'b0, issue};
      if (slot_write) slot_tail <= !slot_tail;
      if (issue)      slot_head <= !slot_head;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_row[slot_tail]           <= count_row;
      slot_first[slot_tail]         <= count_first;
      slot_ts[slot_tail]            <= count_ts;
      slot_data[slot_tail]          <= count_data;
      slot_assigned[slot_tail]      <= count_assigned;
      slot_client[slot_tail]        <= count_client;
      slot_client_blocks[slot_tail] <= count_client_blocks;
    end
  end

  // New map marks of the row stages and slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_map_first <= 1'b0;
      tags_map_first  <= 1'b0;
      count_map_first <= 1'b0;
      slot_map_first  <= '0;
    end else begin
      if (build_fire) begin
        flags_map_first <= build_map_first;
      end else if (map_update) begin
        flags_map_first <= 1'b0;
      end
      if (tags_load) begin
        tags_map_first <= flags_map_first && !map_update;
      end else if (map_update) begin
        tags_map_first <= 1'b0;
      end
      if (count_load) begin
        count_map_first <= tags_map_first && !map_update;
      end else if (map_update) begin
        count_map_first <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_write && slot_tail == 1'(slot)) begin
          slot_map_first[slot] <= count_map_first && !map_update;
        end else if (map_update) begin
          slot_map_first[slot] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Blocks of the head row
  // ==========================================================================

  // A client is counted from the first row issued after its lock is seen
  // here. The rate adapter starts a client only on rows issued after that.
  // The count is registered from the next values of locked_q and of the
  // head slot, so that the pacing starts from a flop.
  logic [7:0] counted_lock;
  logic [7:0] locked_q;

  assign counted_lock = client_locked & ~ra_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) locked_q <= '0;
    else        locked_q <= counted_lock;
  end

  function automatic logic [3:0] locked_blocks(input logic [7:0] locked, input logic [7:0][3:0] blocks);
    logic [7:0][3:0] counted;
    logic [3:0][3:0] pair_sum;
    for (int client = 0; client < 8; client++) begin
      counted[client] = locked[client] ? blocks[client] : 4'd0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = counted[2*pair] + counted[2*pair+1];
    end
    return (pair_sum[0] + pair_sum[1]) + (pair_sum[2] + pair_sum[3]);
  endfunction

  logic [3:0]      head_blocks;
  logic [3:0]      arriving_blocks;
  logic [1:0][3:0] slot_blocks;
  logic [3:0]      head_kept;
  logic [3:0]      head_after_issue;

  assign arriving_blocks  = locked_blocks(counted_lock, count_client_blocks);
  assign slot_blocks[0]   = locked_blocks(counted_lock, slot_client_blocks[0]);
  assign slot_blocks[1]   = locked_blocks(counted_lock, slot_client_blocks[1]);
  assign head_kept        = (slot_write && slot_tail == slot_head) ? arriving_blocks : slot_blocks[slot_head];
  assign head_after_issue = (slot_write && slot_tail != slot_head) ? arriving_blocks : slot_blocks[!slot_head];

  always_ff @(posedge clk) begin
    if (!rst_n) head_blocks <= '0;
    else        head_blocks <= issue ? head_after_issue : head_kept;
  end

  // ==========================================================================
  // Pacing
  // ==========================================================================

  // pace_queue is the predicted write pool content when a row issued now
  // enters the pool, drained by five bank writes a cycle. ra_queued also
  // counts the blocks in the placement stage ahead of the pool, so the
  // prediction made PACE_DELAY cycles ago plus the rows issued since that
  // are now in those stages is compared with it. The whole difference
  // (deleted and inserted idles, lost locks, banks left idle by row
  // conflicts) is registered and then added to the prediction and to its
  // history at once, so the new difference is taken against the comparison
  // value after the pending correction.
  //
  // A negative difference is cut to the lowest prediction still held. The
  // real pool stops draining once it is empty, so a larger cut (blocks of a
  // flushed or held client that were counted) would leave the prediction
  // below the real content for good and let the pool overflow.
  //
  // The correction is formed one cycle ahead, from registers. pace_lowest[k]
  // is the lowest of pace_history[1..k], and the next pace_queue is taken as
  // if no row were issued in this cycle. The cut is therefore never larger
  // than that of the lowest prediction, so a row is held rather than let
  // through.
  logic [6:0]                 pace_queue;
  logic [PACE_DELAY-1:1][6:0] pace_history;
  logic [PACE_DELAY-1:1][6:0] pace_lowest;
  logic [PACE_DELAY-1:1][3:0] issue_history;
  logic [4:0]                 issue_pair;
  logic signed [8:0]          pace_difference;
  logic signed [8:0]          pace_applied;
  logic                       pace_ok;

  function automatic logic [6:0] pace_adjust(input logic [6:0] value, input logic signed [8:0] error);
    logic signed [9:0] sum;
    sum = $signed({3'b000, value}) + 10'(error);
    if (sum < 0)        return 7'd0;
    else if (sum > 127) return 7'd127;
    else                return sum[6:0];
  endfunction

  function automatic logic [6:0] pace_drain(input logic [6:0] value, input logic signed [8:0] error, input logic [3:0] blocks);
    logic signed [9:0] sum;
    sum = $signed({3'b000, value}) + 10'(error) + $signed({6'd0, blocks}) - 10'sd5;
    if (sum < 0)        return 7'd0;
    else if (sum > 127) return 7'd127;
    else                return sum[6:0];
  endfunction

  // Difference of the next cycle. The oldest prediction is taken with the
  // pending correction but without the 127 limit of pace_adjust, which lies
  // far above any pool content.
  logic signed [9:0] difference_next;

  assign difference_next = $signed({3'b000, ra_queued})
                         - $signed({3'b000, pace_history[PACE_DELAY-1]})
                         - 10'(pace_applied)
                         - $signed({5'b00000, issue_pair});

  // The next correction is max(error, -max(bound + applied, 0)), with
  // bound = min(pace_queue - 5, pace_lowest[PACE_DELAY-1]). The compares
  // are rearranged so that each one is taken from registers alone.
  logic signed [9:0] queue_signed;
  logic signed [9:0] lowest_signed;
  logic signed [9:0] difference_signed;
  logic signed [9:0] applied_signed;
  logic signed [9:0] pace_error;
  logic              error_whole;
  logic              bound_positive;
  logic              queue_bound;
  logic signed [9:0] queue_cut;
  logic signed [9:0] lowest_cut;
  logic signed [8:0] correction_next;

  assign queue_signed      = $signed({3'b000, pace_queue});
  assign lowest_signed     = $signed({3'b000, pace_lowest[PACE_DELAY-1]});
  assign difference_signed = 10'(pace_difference);
  assign applied_signed    = 10'(pace_applied);

  assign pace_error     = difference_signed - applied_signed;
  assign error_whole    = (pace_error >= 0)
                       || ((difference_signed + queue_signed - 10'sd5 >= 0) && (difference_signed + lowest_signed >= 0));
  assign bound_positive = (queue_signed - 10'sd5 + applied_signed >= 0) && (lowest_signed + applied_signed >= 0);
  assign queue_bound    = queue_signed - 10'sd5 < lowest_signed;
  assign queue_cut      = 10'sd5 - queue_signed - applied_signed;
  assign lowest_cut     = -lowest_signed - applied_signed;

  always_comb begin
    if (error_whole)          correction_next = 9'(pace_error);
    else if (!bound_positive) correction_next = 9'sd0;
    else if (queue_bound)     correction_next = 9'(queue_cut);
    else                      correction_next = 9'(lowest_cut);
  end

  // A row with blocks of a client that wants an idle is counted with one
  // inserted idle, at most one row in ROOM_SPACING cycles, and only such
  // rows may carry one. The spacing keeps the extra count small, and it
  // still allows far more idles than a 20 ppm offset needs.
  logic [7:0] insert_wanted_q;
  logic [3:0] room_wait;
  logic       room_wanted;
  logic       room_grant;
  logic [3:0] issue_blocks;

  always_comb begin
    room_wanted = 1'b0;
    for (int client = 0; client < 8; client++) begin
      if (insert_wanted_q[client] && locked_q[client] && (slot_client_blocks[slot_head][client] != 4'd0)) begin
        room_wanted = 1'b1;
      end
    end
  end

  assign room_grant = room_wanted && (room_wait == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_wanted_q <= '0;
      room_wait       <= '0;
    end else begin
      insert_wanted_q <= ra_insert_wanted;
      if (issue && room_grant) begin
        room_wait <= 4'(ROOM_SPACING - 1);
      end else if (room_wait != 4'd0) begin
        room_wait <= room_wait - 4'd1;
      end
    end
  end

  assign issue_blocks = head_blocks + {3'd0, room_grant};
  assign pace_ok      = {1'b0, pace_queue} + {4'd0, head_blocks} < 8'(PACE_LIMIT);

  // Outcomes with and without a row, and with and without an idle, are
  // formed ahead of the issue decision
  logic [6:0] pace_if_idle;
  logic [6:0] pace_if_plain;
  logic [6:0] pace_if_room;
  logic [6:0] pace_corrected;

  assign pace_if_idle   = pace_drain(pace_queue, pace_applied, 4'd0);
  assign pace_if_plain  = pace_drain(pace_queue, pace_applied, head_blocks);
  assign pace_if_room   = pace_drain(pace_queue, pace_applied, head_blocks + 4'd1);
  assign pace_corrected = pace_adjust(pace_queue, pace_applied);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_queue      <= '0;
      pace_history    <= '0;
      pace_lowest     <= '0;
      issue_history   <= '0;
      issue_pair      <= '0;
      pace_difference <= '0;
      pace_applied    <= '0;
    end else begin
      pace_queue       <= !issue ? pace_if_idle : room_grant ? pace_if_room : pace_if_plain;
      pace_history[1]  <= pace_corrected;
      pace_lowest[1]   <= pace_corrected;
      issue_history[1] <= issue ? issue_blocks : 4'd0;
      for (int stage = 2; stage < PACE_DELAY; stage++) begin
        pace_history[stage]  <= pace_adjust(pace_history[stage - 1], pace_applied);
        pace_lowest[stage]   <= (pace_queue < pace_lowest[stage - 1]) ? pace_corrected : pace_adjust(pace_lowest[stage - 1], pace_applied);
        issue_history[stage] <= issue_history[stage - 1];
      end
      issue_pair      <= {1'b0, issue_history[PACE_DELAY-2]} + {1'b0, issue_history[PACE_DELAY-3]};
      pace_difference <= 9'(difference_next);
      pace_applied    <= correction_next;
    end
  end

  // ==========================================================================
  // Issue and tag delay
  // ==========================================================================

  logic [9:0]      issued_row;
  logic            issued_first;
  logic [7:0][6:0] issued_ts;
  logic [7:0]      issued_data;
  logic [7:0]      issued_assigned;
  logic [7:0][2:0] issued_client;

  assign issue = running && !fail && (slot_count != 2'd0) && ready_ok && pace_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_rd_en     <= 1'b0;
      dsk_idle_room <= 1'b0;
      dsk_map_first <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      dsk_rd_en     <= issue;
      dsk_idle_room <= issue && room_grant;
      dsk_map_first <= issue && slot_map_first[slot_head] && !map_update;
      row_valid     <= dsk_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_row      <= slot_row[slot_head];
      issued_first    <= slot_first[slot_head];
      issued_ts       <= slot_ts[slot_head];
      issued_data     <= slot_data[slot_head];
      issued_assigned <= slot_assigned[slot_head];
      issued_client   <= slot_client[slot_head];
    end
  end

  // Tag held one more cycle to meet the RAM data on dsk_rdata
  always_ff @(posedge clk) begin
    row_index       <= issued_row;
    row_frame_first <= issued_first;
    row_ts          <= issued_ts;
    row_data        <= issued_data;
    row_assigned    <= issued_assigned;
    row_client      <= issued_client;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_count != 2'd0 && head_blocks > 4'd8))
        else $error("row predicts more than 8 blocks");
      assert (!(issue && !pace_ok))
        else $error("row issued above the pacing limit");
      assert ((queue_signed + applied_signed >= 0) && (lowest_signed + applied_signed >= 0))
        else $error("pacing correction below the lowest prediction");
    end
  end

endmodule
