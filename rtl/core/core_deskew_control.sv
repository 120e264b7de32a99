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

  input  logic [79:0][3:0]      cfg_tsmap,
  input  logic                  cfg_enable,
  input  logic [7:0]            cfg_restart,
  input  logic [6:0]            ra_queued,
  input  logic [7:0]            ra_insert_wanted,
  input  logic [7:0]            ra_hold,
  input  logic [79:0][6:0]      cm_current,

  output logic                  dsk_rd_en,
  output logic                  dsk_realign,
  output logic                  dsk_aligned,
  output logic                  dsk_backlog_high,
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

  // Bank write budget of a row. One cycle of the 12-cycle bound is kept
  // spare for a registered write select, as in the rate adapter.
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
  logic            enable_q;
  logic [6:0]      queued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= '0;
      parked_q   <= '0;
      mfas_q     <= '0;
      lock_q     <= '0;
      overflow_q <= '0;
      enable_q   <= 1'b0;
      queued_q   <= '0;
    end else begin
      ready_q    <= dsk_ready;
      parked_q   <= dsk_parked;
      mfas_q     <= dsk_mfas;
      lock_q     <= sts_lock;
      overflow_q <= sts_overflow;
      enable_q   <= cfg_enable;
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

  assign start = !running && (holdoff == 4'd0) && enable_q && (&lock_q) && (&parked_q) && mfas_equal;
  assign fail  = running && (!enable_q || !(&lock_q) || (|overflow_q) || align_error);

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

  always_ff @(posedge clk) begin
    if (!rst_n) dsk_backlog_high <= 1'b0;
    else        dsk_backlog_high <= &dsk_backlog;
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
      sum               = {1'b0, ring_acc[entry]} + {1'b0, ring_cm[entry]};
      entry_data[entry] = sum >= 8'd95;
      entry_acc[entry]  = entry_data[entry] ? 7'(sum - 8'd95) : sum[6:0];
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
  // Row generation, stage A (GMP data flags)
  // ==========================================================================

  logic            flags_valid;
  logic [9:0]      flags_row;
  logic            flags_first;
  logic            flags_map_first;
  logic            flags_overhead;
  logic            flags_stuff;
  logic [2:0]      flags_stuff_lane;
  logic [6:0]      flags_base_ts;
  logic [7:0]      flags_data;
  logic [7:0][3:0] flags_map;
  logic            flags_free;
  logic            tags_valid;
  logic            tags_free;
  logic            tags_load;
  logic            staged_valid;
  logic            staged_free;
  logic            staged_load;
  logic            issue;

  assign staged_free = !staged_valid || issue;
  assign staged_load = tags_valid && staged_free;
  assign tags_free   = !tags_valid || staged_load;
  assign tags_load   = flags_valid && tags_free;
  assign flags_free  = !flags_valid || tags_load;
  assign build_fire  = running && !fail && flags_free;

  // cm_current already holds this frame's Cm table when row 0 is generated
  assign ring_load = build_fire && (build_row == 10'd0);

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
    if (!rst_n || start || fail) begin
      flags_valid <= 1'b0;
    end else if (flags_free) begin
      flags_valid <= build_fire;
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
      flags_data       <= build_first ? 8'd0 : entry_data;
      for (int entry = 0; entry < 8; entry++) flags_map[entry] <= ring_map[entry];
    end
  end

  // ==========================================================================
  // Row generation, stage B (lane tags and client chunk counts)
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
  logic [7:0]      lane_data;
  logic [7:0]      lane_assigned;
  logic [7:0][2:0] lane_client;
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
      if (flags_overhead || is_stuff) begin
        lane_ts[lane]       = '0;
        lane_data[lane]     = 1'b0;
        lane_assigned[lane] = 1'b0;
        lane_client[lane]   = '0;
      end else begin
        lane_ts[lane]       = ts_sum[6:0];
        lane_data[lane]     = flags_data[entry];
        lane_assigned[lane] = flags_map[entry][3];
        lane_client[lane]   = flags_map[entry][3] ? flags_map[entry][2:0] : 3'd0;
      end
    end
  end

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      client_chunks[client] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_data[lane] && lane_assigned[lane] && lane_client[lane] == 3'(client)) begin
          client_chunks[client] = client_chunks[client] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || fail) begin
      tags_valid <= 1'b0;
    end else if (tags_free) begin
      tags_valid <= flags_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tags_load) begin
      tags_row      <= flags_row;
      tags_first    <= flags_first;
      tags_ts       <= lane_ts;
      tags_data     <= lane_data;
      tags_assigned <= lane_assigned;
      tags_client   <= lane_client;
      tags_chunks   <= client_chunks;
    end
  end

  // ==========================================================================
  // Row generation, stage C (predicted blocks, row ready to issue)
  // ==========================================================================

  // Each client's open-block bit count is tracked as in the GMP demapper,
  // slips included, so the block count of a row is exact: a chunk ends a block
  // unless fewer than 2 bits of the block are pending.  Clients without block
  // lock deliver nothing and are not counted, and neither are clients that the
  // rate adapter holds after an apply.
  logic [7:0][6:0] track_bits;
  logic [7:0]      client_short;
  logic [7:0]      counted_lock;
  logic [7:0]      locked_q;
  logic [7:0][3:0] client_blocks;

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      client_short[client]  = {1'b0, track_bits[client]} < {3'd0, tags_chunks[client], 1'b0};
      client_blocks[client] = tags_chunks[client] - {3'd0, client_short[client]};
    end
  end

  assign counted_lock = client_locked & ~ra_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) locked_q <= '0;
    else        locked_q <= counted_lock;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      track_bits <= '0;
    end else begin
      for (int client = 0; client < 8; client++) begin
        logic signed [8:0] held_bits;
        logic signed [8:0] loaded_bits;
        held_bits   = $signed({2'b00, track_bits[client]}) - $signed({8'b0, slip[client]});
        loaded_bits = held_bits - $signed({4'b0, tags_chunks[client], 1'b0});
        if (held_bits < 0)   held_bits   = held_bits + 9'sd66;
        if (loaded_bits < 0) loaded_bits = loaded_bits + 9'sd66;
        track_bits[client] <= staged_load ? loaded_bits[6:0] : held_bits[6:0];
      end
    end
  end

  logic [9:0]      staged_row;
  logic            staged_first;
  logic            staged_map_first;
  logic [7:0][6:0] staged_ts;
  logic [7:0]      staged_data;
  logic [7:0]      staged_assigned;
  logic [7:0][2:0] staged_client;
  logic [7:0][3:0] staged_client_blocks;
  logic [3:0]      staged_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n || start || fail) begin
      staged_valid <= 1'b0;
    end else if (staged_free) begin
      staged_valid <= tags_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_load) begin
      staged_row           <= tags_row;
      staged_first         <= tags_first;
      staged_ts            <= tags_ts;
      staged_data          <= tags_data;
      staged_assigned      <= tags_assigned;
      staged_client        <= tags_client;
      staged_client_blocks <= client_blocks;
    end
  end

  // New map marks of the three row stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_map_first  <= 1'b0;
      tags_map_first   <= 1'b0;
      staged_map_first <= 1'b0;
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
      if (staged_load) begin
        staged_map_first <= tags_map_first && !map_update;
      end else if (map_update) begin
        staged_map_first <= 1'b0;
      end
    end
  end

  // A client is counted from the first row issued after its lock is seen
  // here. The rate adapter starts a client only on rows issued after that.
  // The count is registered from the next values of locked_q and of the
  // staged counts, so that the pacing starts from a flop.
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

  logic [3:0] loaded_blocks;
  logic [3:0] held_blocks;

  assign loaded_blocks = locked_blocks(counted_lock, client_blocks);
  assign held_blocks   = locked_blocks(counted_lock, staged_client_blocks);

  always_ff @(posedge clk) begin
    if (!rst_n) staged_blocks <= '0;
    else        staged_blocks <= staged_load ? loaded_blocks : held_blocks;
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
  logic [6:0]                 pace_queue;
  logic [PACE_DELAY:1][6:0]   pace_history;
  logic [PACE_DELAY:1][3:0]   issue_history;
  logic [7:0]                 pace_expected;
  logic signed [8:0]          pace_error;
  logic [6:0]                 pace_lowest;
  logic signed [8:0]          pace_applied;
  logic signed [8:0]          pace_difference;
  logic                       pace_ok;
  logic [6:0]                 pace_corrected;
  logic [6:0]                 pace_if_idle;
  logic [6:0]                 pace_next;

  assign pace_expected = {1'b0, pace_history[PACE_DELAY]}
                       + {4'd0, issue_history[PACE_DELAY]}
                       + {4'd0, issue_history[PACE_DELAY-1]};
  assign pace_difference = $signed({2'b00, queued_q}) - $signed({1'b0, pace_expected}) - pace_applied;

  // Lowest prediction, as a tree over the history and the current one
  function automatic logic [6:0] lower(input logic [6:0] first, input logic [6:0] second);
    return (second < first) ? second : first;
  endfunction

  always_comb begin
    logic [15:0][6:0] level;
    logic [7:0][6:0]  pair_low;
    logic [3:0][6:0]  quad_low;
    logic [1:0][6:0]  octet_low;
    level    = '1;
    level[0] = pace_queue;
    for (int stage = 1; stage <= PACE_DELAY; stage++) begin
      level[stage] = pace_history[stage];
    end
    for (int i = 0; i < 8; i++) begin
      pair_low[i] = lower(level[2 * i], level[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad_low[i] = lower(pair_low[2 * i], pair_low[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet_low[i] = lower(quad_low[2 * i], quad_low[2 * i + 1]);
    end
    pace_lowest = lower(octet_low[0], octet_low[1]);
  end

  assign pace_applied = (pace_error < -$signed({2'b00, pace_lowest})) ? -$signed({2'b00, pace_lowest}) : pace_error;

  function automatic logic [6:0] pace_adjust(input logic [6:0] value, input logic signed [8:0] error);
    logic signed [9:0] sum;
    sum = $signed({3'b000, value}) + 10'(error);
    if (sum < 0)        return 7'd0;
    else if (sum > 127) return 7'd127;
    else                return sum[6:0];
  endfunction

  // A row with blocks of a client that wants an idle is counted with one
  // inserted idle, at most one row in ROOM_SPACING cycles, and only such
  // rows may carry one. The spacing keeps the extra count small, and it
  // still allows far more idles than a 20 ppm offset needs.
  logic [7:0] insert_wanted_q;
  logic [3:0] room_wait;
  logic       room_wanted;
  logic       room_grant;
  logic [3:0] issue_blocks;
  logic [6:0] pace_room;

  always_comb begin
    room_wanted = 1'b0;
    for (int client = 0; client < 8; client++) begin
      if (insert_wanted_q[client] && locked_q[client] && (staged_client_blocks[client] != 4'd0)) begin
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

  assign issue_blocks   = staged_blocks + {3'd0, room_grant};
  assign pace_corrected = pace_adjust(pace_queue, pace_applied);
  assign pace_room      = (pace_queue < 7'(PACE_LIMIT)) ? 7'(PACE_LIMIT - 1) - pace_queue : 7'd0;
  assign pace_ok        = (pace_queue < 7'(PACE_LIMIT)) && ({3'd0, staged_blocks} <= pace_room);

  // Both outcomes are formed ahead of the issue decision, and the issue
  // outcome for both values of room_grant. The drained sums are taken from
  // the uncorrected sum and then limited, which gives the same values as
  // limiting pace_corrected first, with a shorter path.
  function automatic logic [6:0] pace_drain(input logic signed [9:0] sum, input logic [3:0] blocks);
    logic signed [9:0] drained;
    logic signed [5:0] blocks_drained;
    drained        = sum + $signed({6'd0, blocks}) - 10'sd5;
    blocks_drained = $signed({2'b00, blocks}) - 6'sd5;
    if (sum < 0) begin
      return (blocks_drained > 0) ? 7'(blocks_drained) : 7'd0;
    end else if (sum > 127) begin
      return 7'(8'd122 + {4'd0, blocks});
    end else begin
      return (drained > 0) ? drained[6:0] : 7'd0;
    end
  endfunction

  logic signed [9:0] pace_sum;
  logic [6:0]        pace_if_plain;
  logic [6:0]        pace_if_room;

  always_comb begin
    pace_sum      = $signed({3'b000, pace_queue}) + 10'(pace_applied);
    pace_if_idle  = pace_drain(pace_sum, 4'd0);
    pace_if_plain = pace_drain(pace_sum, staged_blocks);
    pace_if_room  = pace_drain(pace_sum, staged_blocks + 4'd1);
    pace_next     = !issue ? pace_if_idle : room_grant ? pace_if_room : pace_if_plain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_queue    <= '0;
      pace_history  <= '0;
      issue_history <= '0;
      pace_error    <= '0;
    end else begin
      pace_error       <= pace_difference;
      pace_queue       <= pace_next;
      pace_history[1]  <= pace_corrected;
      issue_history[1] <= issue ? issue_blocks : 4'd0;
      for (int stage = 2; stage <= PACE_DELAY; stage++) begin
        pace_history[stage]  <= pace_adjust(pace_history[stage - 1], pace_applied);
        issue_history[stage] <= issue_history[stage - 1];
      end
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

  assign issue = running && !fail && staged_valid && ready_ok && pace_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_rd_en     <= 1'b0;
      dsk_idle_room <= 1'b0;
      dsk_map_first <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      dsk_rd_en     <= issue;
      dsk_idle_room <= issue && room_grant;
      dsk_map_first <= issue && staged_map_first && !map_update;
      row_valid     <= dsk_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_row      <= staged_row;
      issued_first    <= staged_first;
      issued_ts       <= staged_ts;
      issued_data     <= staged_data;
      issued_assigned <= staged_assigned;
      issued_client   <= staged_client;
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
      assert (!(staged_valid && staged_blocks > 4'd8))
        else $error("row predicts more than 8 blocks");
      assert (!(issue && !pace_ok))
        else $error("row issued above the pacing limit");
    end
  end

endmodule
