// ============================================================================
// core_rate_adapter.sv  Block placement, idle insert and delete
// ============================================================================

module core_rate_adapter #(
  parameter int FRONT_LATENCY = 5
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic                  blk_row,
  input  logic [7:0]            blk_valid,
  input  logic [7:0][2:0]       blk_client,
  input  logic [7:0][7:0]       blk_select,
  input  logic [7:0][65:0]      blk_data,
  input  logic [7:0]            blk_idle,
  input  logic [7:0]            blk_first,
  input  logic [7:0]            blk_prior_bound,
  input  logic [7:0][7:0]       blk_same,
  input  logic [2:0][7:0][2:0]  blk_earlier,
  input  logic [2:0][7:0][3:0]  client_kept,
  input  logic [7:0]            client_present,
  input  logic [7:0]            client_last_bound,
  input  logic [7:0]            client_locked,
  input  logic              dsk_backlog_high,
  input  logic              dsk_insert_stop,
  input  logic              dsk_idle_room,
  input  logic              dsk_map_first,

  input  logic [79:0][3:0]  cfg_cal_a,
  input  logic [79:0][3:0]  cfg_cal_b,
  input  logic [7:0][8:0]   cfg_thresh_ins,
  input  logic [7:0][8:0]   cfg_thresh_del,
  input  logic              cfg_enable,
  input  logic              cal_switch_req,
  input  logic              cal_loaded,
  input  logic [7:0]        cfg_restart,

  input  logic [3:0]        read_phase,
  input  logic [3:0]        read_period,
  input  logic              read_last,
  input  logic              aligned,
  input  logic              realign,
  input  logic [4:0]        report_delivered,
  input  logic [4:0]        report_empty,
  input  logic [4:0][2:0]   report_client,

  output logic [8:0][5:0]   look_row,
  input  logic [8:0][4:0]   look_used,
  output logic [8:0]        alloc_enable,
  output logic [8:0][5:0]   alloc_row,
  output logic [8:0][2:0]   alloc_position,
  output logic [8:0][2:0]   alloc_bank,
  output logic [79:0]       flush_slot,
  output logic [4:0]        write_enable,
  output logic [4:0][5:0]   write_address,
  output logic [4:0][65:0]  write_block,

  output logic [79:0][3:0]  slot_client,
  output logic              cal_active,
  output logic              cal_switch_done,
  output logic [7:0]        client_running,
  output logic [6:0]        ra_queued,
  output logic [7:0]        ra_insert_wanted,
  output logic [7:0]        ra_hold,
  output logic              underflow,
  output logic              overflow,
  output logic [3:0]        insert_event,
  output logic [3:0]        delete_event
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Blocks enter the write pool two cycles after blk_row (decision, then
  // slot, read row and eligibility) and are written in the cycle they are
  // granted, which must end within 12 cycles of the deskew read address
  // edge. That allows five cycles of wait. The pacing plans for four, so
  // the fifth is margin for the banks' fixed order until a registered write
  // select takes the cycle.
  localparam int          WRITE_BOUND    = 12;
  localparam int          PLACE_STAGES   = 2;
  localparam int          WRITE_SPARE    = 0;
  localparam int          QUEUE_WAIT_MAX = WRITE_BOUND - FRONT_LATENCY - PLACE_STAGES - WRITE_SPARE;
  localparam int          POOL_ENTRIES   = 24;
  localparam int          LEAD_MIN       = QUEUE_WAIT_MAX + 2;
  localparam int          LEAD_WINDOW    = 63;
  localparam int          LEAD_START     = 36;
  localparam logic [65:0] IDLE_BLOCK     = {2'b10, 8'h1E, 56'h0};

  // Held-lead rule of the clients of one or two slots: the lead range is
  // centred on the middle of LEAD_MIN to LEAD_WINDOW after an observation
  // of OBSERVE_CYCLES. Leads are signed, in cycles.
  localparam int          LEAD_BITS      = 9;
  localparam int          LEAD_CENTRE    = (LEAD_MIN + LEAD_WINDOW) / 2;
  localparam int          OBSERVE_CYCLES = 4000;

  // The deskew control counts a client's blocks in rows issued after it
  // sees the lock, and such rows reach stage 1 LOCK_SETTLE cycles after
  // the lock.
  localparam int          LOCK_SETTLE    = FRONT_LATENCY + 2;

  // Adder tree, to keep the count off a serial chain
  function automatic logic [3:0] count_nine(input logic [8:0] bits);
    logic [1:0] pair_low;
    logic [1:0] pair_high;
    logic [1:0] pair_next;
    logic [1:0] pair_last;
    pair_low  = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair_high = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair_next = {1'b0, bits[4]} + {1'b0, bits[5]};
    pair_last = {1'b0, bits[6]} + {1'b0, bits[7]};
    return ({2'd0, pair_low} + {2'd0, pair_high}) + ({2'd0, pair_next} + {2'd0, pair_last})
         + {3'd0, bits[8]};
  endfunction

  // ==========================================================================
  // Client state
  // ==========================================================================

  logic [7:0]        running;
  logic [7:0]        delivering;
  logic [7:0]        flush;
  logic [7:0]        flush_next;
  logic [7:0]        can_run;
  logic [7:0]        last_bound;
  logic [7:0][8:0]   fill;
  logic [7:0][8:0]   period_greatest;
  logic [7:0][8:0]   period_least;
  logic [7:0][8:0]   middle_fill;
  logic [7:0]        insert_flag;
  logic [7:0]        delete_flag;
  logic [7:0][3:0]   placed_count;
  logic [7:0][2:0]   read_count;
  logic [7:0]        apply_hold;

  logic [7:0]                 lead_rule;
  logic [7:0]                 stop_free;
  logic [7:0]                 lead_pair;
  logic [7:0]                 backlog_ready;
  logic [7:0]                 observing;
  logic [7:0]                 repoint;
  logic [7:0]                 item_hold;
  logic [7:0]                 held_insert;
  logic [7:0]                 held_delete;
  logic [7:0][LEAD_BITS-1:0]  held_least;
  logic [7:0][LEAD_BITS-1:0]  held_greatest;
  logic [3:0]                 centre_visit;
  logic                       centre_second;
  logic [LEAD_BITS-1:0]       centre_shift;

  // ==========================================================================
  // Calendar tables
  // ==========================================================================

  logic              table_load;
  logic [7:0]        table_changed;
  logic [79:0][6:0]  slot_order;
  logic [7:0][6:0]   active_base;
  logic [7:0][6:0]   active_size;
  logic [7:0][3:0]   active_first_group;
  logic [7:0][3:0]   active_second_group;
  logic [7:0][6:0]   load_base;
  logic [7:0][6:0]   load_size;
  logic [7:0][6:0]   load_shift;

  back_slot_lists u_slot_lists (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_cal_a           (cfg_cal_a),
    .cfg_cal_b           (cfg_cal_b),
    .cal_switch_req      (cal_switch_req),
    .cal_loaded          (cal_loaded),
    .period_end          (read_last),
    .cal_active          (cal_active),
    .cal_switch_done     (cal_switch_done),
    .table_load          (table_load),
    .table_changed       (table_changed),
    .slot_client         (slot_client),
    .slot_order          (slot_order),
    .active_base         (active_base),
    .active_size         (active_size),
    .active_first_group  (active_first_group),
    .active_second_group (active_second_group),
    .load_base           (load_base),
    .load_size           (load_size),
    .load_shift          (load_shift)
  );

  // Lock age, saturating. A held client counts as unlocked, because the
  // pacing counts its blocks only from the end of the hold.
  logic [7:0][3:0]   lock_age;
  logic [7:0]        settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_age <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (!client_locked[c] || apply_hold[c]) begin
          lock_age[c] <= '0;
        end else if (!settled[c]) begin
          lock_age[c] <= lock_age[c] + 4'd1;
        end
      end
    end
  end

  // A client may run while the active table gives it slots. The table that
  // a load puts in place is not looked at, because a client whose slots
  // change is flushed in the next cycle, before its blocks of this cycle
  // enter the pool, and the load signal reaches every place window.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      settled[c] = lock_age[c] >= 4'(LOCK_SETTLE);
      can_run[c] = cfg_enable && aligned && (active_size[c] != 7'd0) && (running[c] || settled[c]);
    end
    for (int s = 0; s < 80; s++) begin
      flush_slot[s] = slot_client[s][3] && flush[slot_client[s][2:0]];
    end
  end

  // ==========================================================================
  // Apply hold
  // ==========================================================================

  // Hold a client restarted by an apply until the first row with the new TS
  // map is issued and the calendar switch of the same request is loaded,
  // because blocks of one TS set placed in the slots of the other are lost.
  // The lock age restarts at the end of the hold, so the client starts on
  // rows issued after it.
  logic map_wait;
  logic map_wait_next;
  logic switch_wait;
  logic switch_wait_next;

  always_comb begin
    map_wait_next    = (map_wait && !dsk_map_first) || (cfg_restart != 8'd0);
    switch_wait_next = (switch_wait && !table_load) || cal_switch_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wait    <= 1'b0;
      switch_wait <= 1'b0;
      apply_hold  <= '0;
    end else begin
      map_wait    <= map_wait_next;
      switch_wait <= switch_wait_next;
      apply_hold  <= (map_wait_next || switch_wait_next) ? (apply_hold | cfg_restart) : 8'd0;
    end
  end

  // ==========================================================================
  // Stage 1: stream decisions
  // ==========================================================================

  // Block types, relations within the row and the kept counts come formed
  // from the block lock stage. Only the client state is applied here.
  logic [7:0]        in_valid;
  logic [7:0]        block_last_bound;
  logic [7:0]        block_delete;
  logic [7:0]        block_go;
  logic [7:0]        after_bound;
  logic [7:0]        delete_block;
  logic [7:0]        keep_block;
  logic [7:0]        insert_candidate;
  logic [7:0]        insert_select;
  logic [7:0]        candidate_before;
  logic              insert_any;
  logic [7:0]        insert_owner;
  logic [2:0]        insert_client;
  logic [3:0]        insert_rank;
  logic [7:0][3:0]   block_rank;
  logic [7:0][3:0]   client_kept_now;
  logic [7:0]        client_any;
  logic [7:0]        client_delete;
  logic [3:0]        delete_total;

  // Rows counted with an idle by the pacing, aligned with blk_row
  logic [FRONT_LATENCY-1:0] idle_room_line;

  always_ff @(posedge clk) begin
    if (!rst_n) idle_room_line <= '0;
    else        idle_room_line <= {idle_room_line[FRONT_LATENCY-2:0], dsk_idle_room};
  end

  // Deletion active per client
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      client_delete[c] = (running[c] && delete_flag[c]) || (backlog_ready[c] && dsk_backlog_high);
    end
  end

  // Insert conditions of each client, registered from the client's next
  // state so that the row's insert choice starts from flops: for a client's
  // first block in the row the last block placed must have been a
  // boundary, and an idle must not be one to delete. The backlog flag is
  // applied after the blocks take their client's flags, because it reaches
  // every client and arrives as late as the row.
  logic [7:0]        running_next;
  logic [7:0]        insert_flag_next;
  logic [7:0]        delete_flag_next;
  logic [7:0]        last_bound_next;
  logic [7:0]        insert_ready;
  logic [7:0]        ready_bound;
  logic [7:0]        ready_bound_idle;
  logic [7:0]        ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_ready     <= '0;
      ready_bound      <= '0;
      ready_bound_idle <= '0;
      ready_idle       <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic ready;
        ready                  = running_next[c] && insert_flag_next[c] && idle_room_line[FRONT_LATENCY-2];
        insert_ready[c]       <= ready;
        ready_bound[c]        <= ready && last_bound_next[c];
        ready_bound_idle[c]   <= ready && last_bound_next[c] && !delete_flag_next[c];
        ready_idle[c]         <= ready && !delete_flag_next[c];
      end
    end
  end

  // Client state of each block
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic first_ready;
      logic later_ready;
      logic idle_ready;
      logic backlog_free;
      in_valid[j]         = blk_row && blk_valid[j];
      block_last_bound[j] = |(blk_select[j] & last_bound);
      block_delete[j]     = |(blk_select[j] & running & delete_flag)
                         || (dsk_backlog_high && |(blk_select[j] & backlog_ready));
      block_go[j]         = |(blk_select[j] & ~flush & can_run & ~item_hold);
      idle_ready          = blk_first[j] ? |(blk_select[j] & ready_bound_idle) : |(blk_select[j] & ready_idle);
      first_ready         = |(blk_select[j] & ready_bound);
      later_ready         = |(blk_select[j] & insert_ready);
      backlog_free        = |(blk_select[j] & stop_free);

      // While the deskew holds rows back a client of three to 15 slots
      // inserts only when its fill is low and a larger client not at all,
      // because at full load its idle would only hold a row and take the
      // place of blocks of the other clients
      if (blk_idle[j]) begin
        insert_candidate[j] = in_valid[j] && !(dsk_insert_stop && !backlog_free) && (blk_first[j] || blk_prior_bound[j])
                           && idle_ready;
      end else begin
        insert_candidate[j] = in_valid[j] && !(dsk_insert_stop && !backlog_free)
                           && (blk_first[j] ? first_ready : (blk_prior_bound[j] && later_ready));
      end
    end
  end

  // Idle delete and insert
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      after_bound[j]  = blk_first[j] ? block_last_bound[j] : blk_prior_bound[j];
      delete_block[j] = in_valid[j] && blk_idle[j] && after_bound[j] && block_delete[j];
      keep_block[j]   = in_valid[j] && !delete_block[j];
    end
    candidate_before[0] = 1'b0;
    for (int j = 1; j < 8; j++) begin
      candidate_before[j] = (insert_candidate & ((8'd1 << j) - 8'd1)) != 8'd0;
    end
    for (int j = 0; j < 8; j++) begin
      insert_select[j] = insert_candidate[j] && !candidate_before[j];
    end
    insert_any = (insert_candidate != 8'd0);
  end

  // Ranks within the client. The inserted idle goes before the block that
  // takes it, so it counts for that block and the later ones.
  always_comb begin
    insert_owner  = '0;
    insert_client = '0;
    insert_rank   = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] earlier;
      logic       insert_before;
      if (!block_delete[j]) begin
        earlier = blk_earlier[0][j];
      end else if (!block_last_bound[j]) begin
        earlier = blk_earlier[1][j];
      end else begin
        earlier = blk_earlier[2][j];
      end
      insert_before = insert_select[j] || ((insert_select & blk_same[j]) != 8'd0);
      block_rank[j] = insert_before ? {1'b0, earlier} + 4'd1 : {1'b0, earlier};
      insert_owner  = insert_owner  | (insert_select[j] ? blk_select[j] : 8'd0);
      insert_client = insert_client | (insert_select[j] ? blk_client[j] : 3'd0);
      insert_rank   = insert_rank   | (insert_select[j] ? {1'b0, earlier} : 4'd0);
    end
  end

  // Blocks of each client in this row. The inserted idle is kept apart from
  // the count, so the late insert choice reaches no adder in this stage. A
  // client that takes the idle also keeps the block behind it.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (!client_present[c]) begin
        client_kept_now[c] = 4'd0;
      end else if (!client_delete[c]) begin
        client_kept_now[c] = client_kept[0][c];
      end else if (!last_bound[c]) begin
        client_kept_now[c] = client_kept[1][c];
      end else begin
        client_kept_now[c] = client_kept[2][c];
      end
      client_any[c] = client_kept_now[c] != 4'd0;
    end
    delete_total = '0;
    for (int j = 0; j < 8; j++) begin
      delete_total = delete_total + {3'd0, delete_block[j]};
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (flush[c]) begin
        last_bound_next[c] = 1'b0;
      end else if (blk_row && client_present[c]) begin
        last_bound_next[c] = client_last_bound[c];
      end else begin
        last_bound_next[c] = last_bound[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bound   <= '0;
      insert_event <= '0;
      delete_event <= '0;
    end else begin
      last_bound   <= last_bound_next;
      insert_event <= {3'd0, insert_any};
      delete_event <= delete_total;
    end
  end

  // ==========================================================================
  // Stage 2: calendar positions
  // ==========================================================================

  logic [8:0]         s2_valid;
  logic [8:0][2:0]    s2_client;
  logic [8:0][7:0]    s2_select;
  logic [8:0][3:0]    s2_rank;
  logic [8:0][65:0]   s2_block;
  logic [7:0][3:0]    s2_kept;
  logic [7:0]         s2_idle;
  logic [7:0]         s2_any;
  logic [7:0]         s2_dropped;
  logic [7:0]         s2_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid   <= '0;
      s2_kept    <= '0;
      s2_idle    <= '0;
      s2_any     <= '0;
      s2_dropped <= '0;
      s2_masked  <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        s2_valid[j]   <= keep_block[j] && block_go[j];
        s2_dropped[j] <= delete_block[j];
      end
      s2_valid[8] <= (insert_select & block_go) != 8'd0;
      s2_masked   <= item_hold;
      for (int c = 0; c < 8; c++) begin
        s2_kept[c] <= (flush[c] || !can_run[c]) ? 4'd0 : client_kept_now[c];
        s2_idle[c] <= insert_owner[c] && !flush[c] && can_run[c];
        s2_any[c]  <= !flush[c] && can_run[c] && client_any[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      s2_client[j] <= blk_client[j];
      s2_select[j] <= blk_select[j];
      s2_rank[j]   <= block_rank[j];
      s2_block[j]  <= blk_data[j];
    end
    s2_client[8] <= insert_client;
    s2_select[8] <= insert_owner;
    s2_rank[8]   <= insert_rank;
    s2_block[8]  <= IDLE_BLOCK;
  end

  // Start position LEAD_START cycles ahead of the read, and two more
  localparam int START_STEP = LEAD_START % 16 + 2;

  logic [3:0]  start_phase;
  logic [3:0]  start_period;

  assign start_phase  = read_phase + 4'(START_STEP);
  assign start_period = read_period + {3'd0, read_phase >= 4'(16 - START_STEP)};

  logic [7:0]        start;
  logic [7:0][6:0]   window_head;
  logic [7:0][6:0]   window_head_wrapped;
  logic [7:0][3:0]   window_room;
  logic [7:0][3:0]   window_room_wrapped;
  logic [7:0][3:0]   window_visit;

  // Entries of each client in each read group, a cycle after a table load.
  // Only a client whose slots change could start in that cycle, and it is
  // flushed then.
  logic [7:0][15:0][2:0] group_count;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int g = 0; g < 16; g++) begin
        logic [2:0] count;
        count = '0;
        for (int p = 0; p < 5; p++) begin
          count = count + {2'd0, slot_client[5 * g + p] == {1'b1, 3'(c)}};
        end
        group_count[c][g] <= count;
      end
    end
  end

  // A client starts in its first slot in read order whose next read is
  // LEAD_START or more cycles away: the first list entry at or after the
  // start phase, or the first entry of the next visit. Taking the first
  // entry of the list instead would place a client whose reads wrap past
  // the end of the period up to a visit further ahead.
  logic [7:0][6:0]  start_entry;
  logic [7:0]       start_next_visit;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [6:0] entries_before;
      entries_before = '0;
      for (int g = 0; g < 16; g++) begin
        entries_before = entries_before + ((4'(g) < start_phase) ? {4'd0, group_count[c][g]} : 7'd0);
      end
      start_next_visit[c] = entries_before == active_size[c];
      start_entry[c]      = start_next_visit[c] ? 7'd0 : entries_before;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_window
    logic [3:0] start_visit;

    assign start[c]    = !running[c] && s2_any[c] && !flush[c];
    assign start_visit = start_period + 4'(LEAD_START / 16) + {3'd0, start_next_visit[c]};

    back_place_window u_window (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (flush[c] || (!running[c] && !s2_any[c]) || repoint[c]),
      .load         (table_load),
      .advance      (s2_kept[c]),
      .advance_idle (s2_idle[c]),
      .list_base    (active_base[c]),
      .list_size    (active_size[c]),
      .load_base    (load_base[c]),
      .load_size    (load_size[c]),
      .load_shift   (load_shift[c]),
      .start_visit  (repoint[c] ? centre_visit : start_visit),
      .start_entry  (repoint[c] ? {6'd0, centre_second} : start_entry[c]),
      .head         (window_head[c]),
      .head_wrapped (window_head_wrapped[c]),
      .room         (window_room[c]),
      .room_wrapped (window_room_wrapped[c]),
      .visit        (window_visit[c])
    );
  end

  assign running_next = (running | start) & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= running_next;
    end
  end

  // ==========================================================================
  // Held lead of the clients of one or two slots
  // ==========================================================================

  // The lead of a client's next block is taken from its place window: the
  // visit and list entry of the head against the read position, as the
  // late and far checks see it. A window whose list is used up (room 0)
  // points at the first entry of the next visit.
  logic [7:0][3:0]            head_visit;
  logic [7:0]                 head_second;
  logic [7:0][LEAD_BITS-1:0]  head_base;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic       wrapped;
      logic [3:0] group;
      logic [3:0] visit_delta;
      wrapped        = window_room[c] == 4'd0;
      head_second[c] = lead_pair[c] && (window_room[c] == 4'd1);
      head_visit[c]  = window_visit[c] + {3'd0, wrapped};
      group          = head_second[c] ? active_second_group[c] : active_first_group[c];
      visit_delta    = head_visit[c] - read_period;
      head_base[c]   = {visit_delta[3], visit_delta, group};
    end
  end

  // Cycles from the slot of list entry "second" to the client's next slot,
  // and on to the one after
  function automatic logic [9:0] steps_from(input logic pair, input logic second, input logic [3:0] first_group,
                                            input logic [3:0] second_group);
    logic [4:0] gap;
    gap = {1'b0, second_group - first_group};
    if (!pair) begin
      return {5'd16, 5'd16};
    end
    return second ? {5'd16 - gap, gap} : {gap, 5'd16 - gap};
  endfunction

  // Lead arithmetic in two halves: the low four bits are added and their
  // carry selects among high parts formed beside them
  function automatic logic [LEAD_BITS-1:0] lead_add(input logic [LEAD_BITS-1:0] value,
                                                    input logic [LEAD_BITS-1:0] addend);
    logic [4:0]           low;
    logic [LEAD_BITS-5:0] high;
    logic [LEAD_BITS-5:0] high_carry;
    low        = {1'b0, value[3:0]} + {1'b0, addend[3:0]};
    high       = value[LEAD_BITS-1:4] + addend[LEAD_BITS-1:4];
    high_carry = value[LEAD_BITS-1:4] + addend[LEAD_BITS-1:4] + 5'd1;
    return {low[4] ? high_carry : high, low[3:0]};
  endfunction

  // Lead of a head from its base, less the read phase, plus a step
  function automatic logic [LEAD_BITS-1:0] lead_at(input logic [LEAD_BITS-1:0] base, input logic [4:0] step,
                                                   input logic [3:0] phase);
    logic signed [6:0]    low;
    logic [LEAD_BITS-5:0] high;
    low = $signed({3'd0, base[3:0]}) + $signed({2'd0, step}) - $signed({3'd0, phase});
    if (low < 0) begin
      high = base[LEAD_BITS-1:4] - 5'd1;
    end else if (low > 7'sd15) begin
      high = base[LEAD_BITS-1:4] + 5'd1;
    end else begin
      high = base[LEAD_BITS-1:4];
    end
    return {high, low[3:0]};
  endfunction

  // Signed compare of two leads as a tree of three-bit groups, so that it
  // is a few gates deep inside the held-value loop
  function automatic logic lead_less(input logic [LEAD_BITS-1:0] value, input logic [LEAD_BITS-1:0] bound);
    logic [LEAD_BITS-1:0] less;
    logic [LEAD_BITS-1:0] same;
    logic [2:0]           group_less;
    logic [2:0]           group_same;
    less = ~value & bound;
    same = ~(value ^ bound);
    less[LEAD_BITS-1] = value[LEAD_BITS-1] & ~bound[LEAD_BITS-1];
    for (int g = 0; g < 3; g++) begin
      group_less[g] = less[3*g+2] || (same[3*g+2] && (less[3*g+1] || (same[3*g+1] && less[3*g])));
      group_same[g] = same[3*g+2] && same[3*g+1] && same[3*g];
    end
    return group_less[2] || (group_same[2] && (group_less[1] || (group_same[1] && group_less[0])));
  endfunction

  function automatic logic lead_below(input logic [LEAD_BITS-1:0] value, input logic [8:0] threshold);
    logic high_less;
    logic high_same;
    logic low_less;
    high_less = value[7:4] < threshold[7:4];
    high_same = value[7:4] == threshold[7:4];
    low_less  = value[3:0] < threshold[3:0];
    return value[LEAD_BITS-1] || threshold[8] || high_less || (high_same && low_less);
  endfunction

  function automatic logic lead_above(input logic [LEAD_BITS-1:0] value, input logic [8:0] threshold);
    logic high_more;
    logic high_same;
    logic low_more;
    high_more = value[7:4] > threshold[7:4];
    high_same = value[7:4] == threshold[7:4];
    low_more  = value[3:0] > threshold[3:0];
    return !value[LEAD_BITS-1] && !threshold[8] && (high_more || (high_same && low_more));
  endfunction

  // Blocks of stage 2, registered as the head's lead without the read
  // phase, the steps from the head's slot, and the counts that set the
  // moves. The blocks of a client take consecutive slots from its head,
  // deleted idles included, so the least lead of a row is the head's and
  // the greatest is one step on when two arrive. Deleted idles are counted
  // by the parity of the slot that each would have taken, up to two of
  // each, as many as a client of two slots can have.
  logic [3:0]                 noted_phase;
  logic [7:0]                 noted_seen;
  logic [7:0][LEAD_BITS-1:0]  noted_base;
  logic [7:0][4:0]            noted_step_here;
  logic [7:0][4:0]            noted_step_next;
  logic [7:0]                 noted_two;
  logic [7:0][1:0]            noted_even;
  logic [7:0][1:0]            noted_odd;
  logic [7:0]                 noted_insert;
  logic [7:0]                 noted_insert_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noted_seen <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [7:0] even_drops;
        logic [7:0] odd_drops;
        logic [3:0] even_count;
        logic [3:0] odd_count;
        for (int j = 0; j < 8; j++) begin
          even_drops[j] = s2_dropped[j] && s2_select[j][c] && !s2_rank[j][0];
          odd_drops[j]  = s2_dropped[j] && s2_select[j][c] && s2_rank[j][0];
        end
        even_count = count_nine({1'b0, even_drops});
        odd_count  = count_nine({1'b0, odd_drops});
        noted_seen[c] <= lead_rule[c] && ((s2_kept[c] != 4'd0) || (even_drops != 8'd0) || (odd_drops != 8'd0));
        noted_two[c]  <= ({1'b0, s2_kept[c]} + even_count + odd_count) > 4'd1;
        noted_even[c] <= (even_count > 4'd1) ? 2'd2 : even_count[1:0];
        noted_odd[c]  <= (odd_count > 4'd1) ? 2'd2 : odd_count[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    noted_phase <= read_phase;
    for (int c = 0; c < 8; c++) begin
      logic [9:0] step;
      step                = steps_from(lead_pair[c], head_second[c], active_first_group[c], active_second_group[c]);
      noted_base[c]       <= head_base[c];
      noted_step_here[c]  <= step[9:5];
      noted_step_next[c]  <= step[4:0];
      noted_insert[c]     <= s2_idle[c];
      noted_insert_odd[c] <= s2_rank[8][0];
    end
  end

  // Least and greatest lead of the row and its move, and what the held
  // values add in the next cycle: the move when a row is seen, the
  // centring shift in the cycle after a restart, and otherwise the decay.
  // An inserted idle moves the lead up by the step from its own slot, and
  // a deleted idle down by the step from the slot that it would have
  // taken. The decay waits for the client's next cycle without a row.
  logic [7:0]                 lead_seen;
  logic [7:0][LEAD_BITS-1:0]  lead_first;
  logic [7:0][LEAD_BITS-1:0]  lead_last;
  logic [7:0][5:0]            lead_move;
  logic [7:0][LEAD_BITS-1:0]  least_add;
  logic [7:0][LEAD_BITS-1:0]  greatest_add;
  logic [7:0]                 decay_pending;
  logic [9:0]                 decay_count;
  logic                       decay_tick;

  assign decay_tick = decay_count == 10'h3FF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_count   <= '0;
      decay_pending <= '0;
      lead_seen     <= '0;
    end else begin
      decay_count <= decay_count + 10'd1;
      for (int c = 0; c < 8; c++) begin
        logic decay;
        decay             = decay_pending[c] && !noted_seen[c] && !repoint[c];
        decay_pending[c] <= !flush[c] && ((decay_pending[c] && !decay)
                                          || (decay_tick && lead_rule[c] && running[c] && !observing[c]));
        lead_seen[c]     <= noted_seen[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic       decay;
      logic [5:0] inserted;
      logic [5:0] deleted_even;
      logic [5:0] deleted_odd;
      logic [5:0] move;
      decay        = decay_pending[c] && !noted_seen[c] && !repoint[c];
      inserted     = !noted_insert[c] ? '0 : {1'b0, noted_insert_odd[c] ? noted_step_next[c] : noted_step_here[c]};
      deleted_even = (noted_even[c] == 2'd0) ? '0
                   : (noted_even[c] == 2'd1) ? {1'b0, noted_step_here[c]} : {noted_step_here[c], 1'b0};
      deleted_odd  = (noted_odd[c] == 2'd0) ? '0
                   : (noted_odd[c] == 2'd1) ? {1'b0, noted_step_next[c]} : {noted_step_next[c], 1'b0};
      move         = inserted - deleted_even - deleted_odd;
      lead_first[c] <= lead_at(noted_base[c], 5'd0, noted_phase);
      lead_last[c]  <= lead_at(noted_base[c], noted_two[c] ? noted_step_here[c] : 5'd0, noted_phase);
      lead_move[c]  <= move;
      if (repoint[c]) begin
        least_add[c]    <= centre_shift;
        greatest_add[c] <= centre_shift;
      end else if (noted_seen[c]) begin
        least_add[c]    <= {{(LEAD_BITS-6){move[5]}}, move};
        greatest_add[c] <= {{(LEAD_BITS-6){move[5]}}, move};
      end else begin
        least_add[c]    <= {8'd0, decay};
        greatest_add[c] <= {LEAD_BITS{decay}};
      end
    end
  end

  // Observation before the start. A client of one or two slots runs its
  // place window for OBSERVE_CYCLES without writing a block and records
  // the least and greatest lead. Then one client at a time, the lowest
  // numbered, has its centred slot formed over four cycles, and its
  // window is started again there once none of its blocks has been in
  // stage 2 for seven cycles and none enters it in the next, so that the
  // held values and the head that the slot was formed from still hold.
  localparam int QUIET_CYCLES = 7;

  logic [7:0]       start_observe;
  logic [7:0]       observed;
  logic [7:0]       centre_pick;
  logic [7:0]       centre_picked;
  logic [2:0]       quiet_count;
  logic [7:0]       repoint_next;
  logic [7:0]       repoint_late;
  logic [7:0]       observing_next;
  logic [7:0][11:0] observe_count;

  // A row that may give the client a block in stage 2 next, whether or not
  // an idle of it is deleted
  logic [7:0] row_blocks;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      row_blocks[c]     = client_present[c] && ((client_kept[0][c] != 4'd0) || (client_kept[1][c] != 4'd0)
                                                || (client_kept[2][c] != 4'd0));
      start_observe[c]  = start[c] && lead_rule[c];
      observed[c]       = observing[c] && (observe_count[c] == 12'(OBSERVE_CYCLES - 1));
      repoint_next[c]   = !flush[c] && observing[c] && centre_pick[c] && centre_picked[c]
                       && (quiet_count == 3'(QUIET_CYCLES - 1)) && !s2_any[c] && !row_blocks[c];
      observing_next[c] = !flush[c] && ((observing[c] && !repoint_next[c]) || start_observe[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observing     <= '0;
      repoint       <= '0;
      repoint_late  <= '0;
      observe_count <= '0;
      centre_pick   <= '0;
      centre_picked <= '0;
      quiet_count   <= '0;
    end else begin
      observing     <= observing_next;
      repoint       <= repoint_next;
      repoint_late  <= repoint;
      centre_pick   <= observed & ~(observed - 8'd1);
      centre_picked <= centre_pick;
      for (int c = 0; c < 8; c++) begin
        if (start_observe[c]) begin
          observe_count[c] <= '0;
        end else if (observing[c] && !observed[c]) begin
          observe_count[c] <= observe_count[c] + 12'd1;
        end
      end
      if ((centre_pick != centre_picked) || ((centre_pick & s2_any) != 8'd0)) begin
        quiet_count <= '0;
      end else if (quiet_count != 3'(QUIET_CYCLES - 1)) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // Centred slot of the picked client. In half cycles the wanted move is
  // 2 x LEAD_CENTRE less the sum of the least and greatest lead, rounded
  // to whole visits with a bias of 15 so that a tie takes the earlier
  // slot. A one-slot client moves by whole visits. A two-slot client may
  // also stop one slot further, one step on, and the nearer of the two is
  // taken, the earlier slot on a tie.
  logic [LEAD_BITS-1:0]      picked_least;
  logic [LEAD_BITS-1:0]      picked_greatest;
  logic [4:0]                picked_step;
  logic [3:0]                picked_visit;
  logic                      picked_second;
  logic                      picked_pair;
  logic signed [LEAD_BITS:0] even_sum;
  logic signed [LEAD_BITS:0] odd_sum;
  logic [4:0]                summed_step;
  logic [3:0]                summed_visit;
  logic                      summed_second;
  logic                      summed_pair;
  logic signed [4:0]         chosen_visits;
  logic                      chosen_odd;
  logic [4:0]                chosen_step;
  logic [3:0]                chosen_visit;
  logic                      chosen_second;
  logic                      chosen_pair;

  always_ff @(posedge clk) begin
    logic [LEAD_BITS-1:0] least;
    logic [LEAD_BITS-1:0] greatest;
    logic [9:0]           step;
    logic [3:0]           visit;
    least    = '0;
    greatest = '0;
    step     = '0;
    visit    = '0;
    for (int c = 0; c < 8; c++) begin
      least    = least    | (centre_pick[c] ? held_least[c]    : '0);
      greatest = greatest | (centre_pick[c] ? held_greatest[c] : '0);
      step     = step     | (centre_pick[c] ? steps_from(lead_pair[c], head_second[c], active_first_group[c],
                                                         active_second_group[c]) : '0);
      visit    = visit    | (centre_pick[c] ? head_visit[c]    : '0);
    end
    picked_least    <= least;
    picked_greatest <= greatest;
    picked_step     <= step[9:5];
    picked_visit    <= visit;
    picked_second   <= |(centre_pick & head_second);
    picked_pair     <= |(centre_pick & lead_pair);
  end

  always_ff @(posedge clk) begin
    even_sum      <= 10'(2 * LEAD_CENTRE + 15) - $signed({picked_least[LEAD_BITS-1], picked_least})
                   - $signed({picked_greatest[LEAD_BITS-1], picked_greatest});
    odd_sum       <= 10'(2 * LEAD_CENTRE + 15) - $signed({picked_least[LEAD_BITS-1], picked_least})
                   - $signed({picked_greatest[LEAD_BITS-1], picked_greatest}) - $signed({4'd0, picked_step, 1'b0});
    summed_step   <= picked_step;
    summed_visit  <= picked_visit;
    summed_second <= picked_second;
    summed_pair   <= picked_pair;
  end

  always_ff @(posedge clk) begin
    logic signed [4:0] even_visits;
    logic signed [4:0] odd_visits;
    logic [4:0]        even_error;
    logic [4:0]        odd_error;
    logic              take_odd;
    even_visits   = 5'(even_sum >>> 5);
    odd_visits    = 5'(odd_sum >>> 5);
    even_error    = (even_sum[4:0] >= 5'd15) ? even_sum[4:0] - 5'd15 : 5'd15 - even_sum[4:0];
    odd_error     = (odd_sum[4:0] >= 5'd15) ? odd_sum[4:0] - 5'd15 : 5'd15 - odd_sum[4:0];
    take_odd      = summed_pair && ((odd_error < even_error) || ((odd_error == even_error) && (odd_visits < even_visits)));
    chosen_visits <= take_odd ? odd_visits : even_visits;
    chosen_odd    <= take_odd;
    chosen_step   <= summed_step;
    chosen_visit  <= summed_visit;
    chosen_second <= summed_second;
    chosen_pair   <= summed_pair;
  end

  always_ff @(posedge clk) begin
    logic [4:0] position;
    position = {chosen_visit, chosen_second} + {chosen_visits[3:0], chosen_odd};
    if (!chosen_pair) begin
      centre_visit  <= chosen_visit + chosen_visits[3:0];
      centre_second <= 1'b0;
    end else begin
      centre_visit  <= position[4:1];
      centre_second <= position[0];
    end
    centre_shift <= {chosen_visits, 4'd0} + {4'd0, chosen_odd ? chosen_step : 5'd0};
  end

  // Held least and greatest lead. A row's least lead below the held one
  // replaces it, moved by the row's own move, and otherwise the held value
  // takes the addend formed in the cycle before. Each value therefore
  // takes one add and a select. From the centred start on the two move
  // toward each other by one cycle every 1,024 cycles, and the observation
  // starts from an empty range.
  localparam logic [LEAD_BITS-1:0] LEAST_EMPTY    = {1'b0, {(LEAD_BITS-1){1'b1}}};
  localparam logic [LEAD_BITS-1:0] GREATEST_EMPTY = {1'b1, {(LEAD_BITS-1){1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_least    <= '0;
      held_greatest <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [LEAD_BITS-1:0] move;
        move = {{(LEAD_BITS-6){lead_move[c][5]}}, lead_move[c]};
        if (flush[c] || start_observe[c]) begin
          held_least[c]    <= LEAST_EMPTY;
          held_greatest[c] <= GREATEST_EMPTY;
        end else begin
          if (lead_seen[c] && lead_less(lead_first[c], held_least[c])) begin
            held_least[c] <= lead_add(lead_first[c], move);
          end else begin
            held_least[c] <= lead_add(held_least[c], least_add[c]);
          end
          if (lead_seen[c] && lead_less(held_greatest[c], lead_last[c])) begin
            held_greatest[c] <= lead_add(lead_last[c], move);
          end else begin
            held_greatest[c] <= lead_add(held_greatest[c], greatest_add[c]);
          end
        end
      end
    end
  end

  // Clients of one or two slots keep the held-lead rule, chosen by the
  // size in the active table. Their blocks are not written while the
  // client is observed before its start, and the deskew backlog deletes
  // none of their idles. A larger client deletes on the backlog only while
  // its middle fill is above its insert threshold, because at full load no
  // insert can give back what the flag took, and not again until the
  // middle fill has been formed over a whole period after its last delete
  // (delete_wait). While the deskew holds rows back, a client of three to
  // 15 slots inserts only below three quarters of its insert threshold,
  // and a client of 16 or more slots none (stop_free), because the row
  // that such an idle holds takes n/16 blocks of fill from a client of n
  // slots. All of these are registered, so that the placement
  // decisions start from flops. A table load reaches them a cycle late,
  // which only a client whose slots change could see, and that client is
  // flushed in that cycle.
  logic [7:0] delete_taken;
  logic [7:0] delete_settle;
  logic [7:0] delete_wait;
  logic [7:0] delete_seen;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_rule     <= '0;
      lead_pair     <= '0;
      backlog_ready <= '0;
      item_hold     <= '0;
      stop_free     <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [6:0] size;
        logic       by_lead;
        size              = active_size[c];
        by_lead           = (size == 7'd1) || (size == 7'd2);
        lead_rule[c]     <= by_lead;
        lead_pair[c]     <= size == 7'd2;
        stop_free[c]     <= by_lead || ((size < 7'd16)
                                     && (middle_fill[c] < cfg_thresh_ins[c] - {2'd0, cfg_thresh_ins[c][8:2]}));
        backlog_ready[c] <= running_next[c] && !by_lead && (middle_fill[c] > cfg_thresh_ins[c])
                          && !delete_wait[c] && !delete_seen[c];
        item_hold[c]     <= by_lead && (observing_next[c] || !running_next[c]);
      end
    end
  end

  // Insert below the insert threshold and delete above the delete
  // threshold, both in cycles of lead, once the client has started
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic placing;
      placing        = running[c] && !observing[c] && !repoint[c] && !repoint_late[c];
      held_insert[c] = placing && lead_below(held_least[c], cfg_thresh_ins[c]);
      held_delete[c] = placing && lead_above(held_greatest[c], cfg_thresh_del[c]);
    end
  end

  // Lead limits on the read side, split at the group. The visit part is
  // compared per client for both wrap cases and the group part per list
  // entry, both from registers, so the slot lookup ends in a select.
  logic [8:0]        late_limit;
  logic [8:0]        far_limit;
  logic [7:0][1:0]   late_below;
  logic [7:0][1:0]   late_equal;
  logic [7:0][1:0]   far_above;
  logic [7:0][1:0]   far_equal;
  logic [79:0][8:0]  order_entry;

  assign late_limit = {5'd0, read_phase} + 9'(LEAD_MIN);
  assign far_limit  = {5'd0, read_phase} + 9'(LEAD_WINDOW);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 2; w++) begin
        logic [3:0]        visit_delta;
        logic signed [4:0] visit_lead;
        visit_delta      = window_visit[c] + 4'(w) - read_period;
        visit_lead       = $signed({visit_delta[3], visit_delta});
        late_below[c][w] = visit_lead <  $signed(late_limit[8:4]);
        late_equal[c][w] = visit_lead == $signed(late_limit[8:4]);
        far_above[c][w]  = visit_lead >  $signed(far_limit[8:4]);
        far_equal[c][w]  = visit_lead == $signed(far_limit[8:4]);
      end
    end
    for (int k = 0; k < 80; k++) begin
      order_entry[k] = {slot_order[k][6:3] > far_limit[3:0], slot_order[k][6:3] < late_limit[3:0], slot_order[k]};
    end
  end

  // Window values of each block, taken by the registered client select.
  // Both list indices are formed before the wrap select.
  logic [8:0]         item_valid;
  logic [8:0][2:0]    item_client;
  logic [8:0]         item_wrap;
  logic [8:0]         item_beyond;
  logic [8:0][1:0]    item_visit;
  logic [8:0][1:0]    item_below;
  logic [8:0][1:0]    item_late_tie;
  logic [8:0][1:0]    item_above;
  logic [8:0][1:0]    item_far_tie;
  logic [8:0][6:0]    item_index;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [7:0] select;
      logic [3:0] rank;
      logic [6:0] head;
      logic [6:0] head_wrapped;
      logic [3:0] room;
      logic [3:0] room_wrapped;
      logic       stopped;
      select           = s2_select[i];
      rank             = s2_rank[i];
      head             = '0;
      head_wrapped     = '0;
      room             = '0;
      room_wrapped     = '0;
      item_visit[i]    = '0;
      item_below[i]    = '0;
      item_late_tie[i] = '0;
      item_above[i]    = '0;
      item_far_tie[i]  = '0;
      stopped          = 1'b0;
      for (int c = 0; c < 8; c++) begin
        head             = head             | (select[c] ? window_head[c]         : 7'd0);
        head_wrapped     = head_wrapped     | (select[c] ? window_head_wrapped[c] : 7'd0);
        room             = room             | (select[c] ? window_room[c]         : 4'd0);
        room_wrapped     = room_wrapped     | (select[c] ? window_room_wrapped[c] : 4'd0);
        item_visit[i]    = item_visit[i]    | (select[c] ? window_visit[c][1:0]   : 2'd0);
        item_below[i]    = item_below[i]    | (select[c] ? late_below[c]          : 2'd0);
        item_late_tie[i] = item_late_tie[i] | (select[c] ? late_equal[c]          : 2'd0);
        item_above[i]    = item_above[i]    | (select[c] ? far_above[c]           : 2'd0);
        item_far_tie[i]  = item_far_tie[i]  | (select[c] ? far_equal[c]           : 2'd0);
        stopped          = stopped          | (select[c] && flush[c]);
      end
      item_wrap[i]   = rank >= room;
      item_beyond[i] = rank >= room_wrapped;
      item_index[i]  = item_wrap[i] ? head_wrapped + {3'd0, rank} : head + {3'd0, rank};
      item_valid[i]  = s2_valid[i] && !stopped;
      item_client[i] = s2_client[i];
    end
  end

  // The list index of each block is decoded to one line per entry ahead of
  // an AND-OR read, so that no index bit drives the whole table through a
  // long buffer chain.
  logic [8:0][79:0]  order_column;
  logic [8:0][8:0]   item_entry;

  always_comb begin
    for (int k = 0; k < 80; k++) begin
      for (int b = 0; b < 9; b++) begin
        order_column[b][k] = order_entry[k][b];
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_lookup
    logic [4:0]  upper;
    logic [15:0] lower;
    logic [79:0] line;

    always_comb begin
      for (int h = 0; h < 5; h++) begin
        upper[h] = item_index[i][6:4] == 3'(h);
      end
      for (int l = 0; l < 16; l++) begin
        lower[l] = item_index[i][3:0] == 4'(l);
      end
      for (int k = 0; k < 80; k++) begin
        line[k] = upper[k / 16] && lower[k % 16];
      end
      for (int b = 0; b < 9; b++) begin
        item_entry[i][b] = |(line & order_column[b]);
      end
    end
  end

  // Slot, read row and lead of each block
  logic [8:0][3:0]    item_group;
  logic [8:0][2:0]    item_position;
  logic [8:0][5:0]    item_row;
  logic [8:0]         item_late;
  logic [8:0]         item_far;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic       wrap;
      logic [8:0] entry;
      wrap             = item_wrap[i];
      entry            = item_entry[i];
      item_group[i]    = entry[6:3];
      item_position[i] = entry[2:0];
      item_row[i]      = {entry[6:3], item_visit[i] + {1'b0, wrap}};
      item_late[i]     = item_below[i][wrap] || (item_late_tie[i][wrap] && entry[7]);
      item_far[i]      = item_above[i][wrap] || (item_far_tie[i][wrap] && entry[8]) || item_beyond[i];
    end
  end

  // Lead results per client. A client with a late or far block is flushed
  // in the next cycle, which clears its fill, so the fill counts every
  // block of the client's stage 2 count.
  logic [7:0]            late_client;
  logic [7:0]            far_client;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      late_client[c] = 1'b0;
      far_client[c]  = 1'b0;
      for (int i = 0; i < 9; i++) begin
        logic own;
        own            = s2_select[i][c];
        late_client[c] = late_client[c] || (own && item_valid[i] && item_late[i]);
        far_client[c]  = far_client[c]  || (own && item_valid[i] && !item_late[i] && item_far[i]);
      end
    end
  end

  assign look_row = item_row;

  // ==========================================================================
  // Write pool
  // ==========================================================================

  logic              queue_drop;
  logic [4:0]        pool_load;
  logic [4:0][2:0]   write_position;

  // Late and far items also enter the pool. Their client is in flush_next
  // in the same cycle, so their entries never become valid, and the pool
  // insert does not wait for the lead checks.
  back_write_queue #(
    .ENTRIES  (POOL_ENTRIES),
    .WAIT_MAX (QUEUE_WAIT_MAX)
  ) u_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .item_valid     (item_valid),
    .item_row       (item_row),
    .item_position  (item_position),
    .item_client    (item_client),
    .item_block     (s2_block),
    .item_used      (look_used),
    .flush_next     (flush_next),
    .read_enable    (aligned),
    .read_row       ({read_phase, read_period[1:0]}),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_position (write_position),
    .write_block    (write_block),
    .load           (pool_load),
    .overflow       (queue_drop)
  );

  // The row tables learn a write one cycle after the bank does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_enable <= '0;
    end else begin
      alloc_enable <= {4'd0, write_enable};
    end
  end

  always_ff @(posedge clk) begin
    alloc_row      <= {24'd0, write_address};
    alloc_position <= {12'd0, write_position};
  end

  assign alloc_bank = {3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // ==========================================================================
  // Fill and thresholds
  // ==========================================================================

  logic [7:0] underflow_client;

  // Reads of each client, counted over the five positions as a tree
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [4:0] read_here;
      logic [4:0] empty_here;
      logic [1:0] pair_low;
      logic [1:0] pair_high;
      for (int p = 0; p < 5; p++) begin
        read_here[p]  = report_delivered[p] && (report_client[p] == 3'(c));
        empty_here[p] = report_empty[p] && (report_client[p] == 3'(c));
      end
      pair_low            = {1'b0, read_here[0]} + {1'b0, read_here[1]};
      pair_high           = {1'b0, read_here[2]} + {1'b0, read_here[3]};
      read_count[c]       = ({1'b0, pair_low} + {1'b0, pair_high}) + {2'd0, read_here[4]};
      underflow_client[c] = (empty_here != 5'd0) && running[c] && delivering[c];
    end
  end

  // Under the count rule no idle is inserted before the first block is
  // read, because until then the fill counts only the blocks placed since
  // the start and not the two visits of lead that the start gives. The
  // clients of one or two slots take their flags from the held lead.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (lead_rule[c]) begin
        insert_flag_next[c] = held_insert[c];
        delete_flag_next[c] = held_delete[c];
      end else begin
        insert_flag_next[c] = (middle_fill[c] < cfg_thresh_ins[c]) && delivering[c];
        delete_flag_next[c] = middle_fill[c] > cfg_thresh_del[c];
      end
    end
  end

  // After a delete, by its thresholds or by the backlog flag, a client of
  // three or more slots deletes no idle until the end of the next calendar
  // period. The middle fill held in the period of the delete and in the
  // period after it is formed over fills from before the delete, so it
  // would call for a second delete of the same fill.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      delete_seen[c] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        delete_seen[c] = delete_seen[c] || (s2_dropped[j] && s2_select[j][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_taken  <= '0;
      delete_settle <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        delete_taken[c]  <= !flush[c] && (delete_seen[c] || (delete_taken[c] && !read_last));
        delete_settle[c] <= !flush[c] && !delete_seen[c] && (read_last ? delete_taken[c] : delete_settle[c]);
      end
    end
  end

  assign delete_wait = delete_taken | delete_settle;

  // The fill less each possible read count, floored at zero, is formed
  // from registers, so the reads of the cycle only select
  logic [7:0][8:0]  fill_left;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [9:0] raised;
      raised       = {1'b0, fill[c]} + {6'd0, placed_count[c]};
      fill_left[c] = '0;
      for (int k = 0; k < 6; k++) begin
        logic [10:0] lowered;
        logic        taken;
        lowered      = {1'b0, raised} - 11'(k);
        taken        = (read_count[c] == 3'(k)) && !lowered[10];
        fill_left[c] = fill_left[c] | ({9{taken}} & lowered[8:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= '0;
      insert_flag  <= '0;
      delete_flag  <= '0;
      delivering   <= '0;
      placed_count <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        placed_count[c] <= (flush[c] || s2_masked[c]) ? 4'd0 : s2_kept[c] + {3'd0, s2_idle[c]};
        fill[c] <= flush[c] ? 9'd0 : fill_left[c];
        insert_flag[c] <= insert_flag_next[c];
        delete_flag[c] <= delete_flag_next[c] && (lead_rule[c] || !(delete_wait[c] || delete_seen[c]));
        delivering[c]  <= !flush[c] && (delivering[c] || (read_count[c] != 3'd0));
      end
    end
  end

  // Middle fill, halfway between the greatest and least fill of the 16
  // cycles before a calendar period's last cycle. A client whose slots
  // share one or two groups reads all its blocks within two cycles, so its
  // fill swings by up to n blocks in each period, and the lead of its
  // blocks follows the least fill. The middle value does not depend on
  // where the client's reads fall in the period. The last cycle's fill
  // starts the next window, so that the sum is taken from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_greatest <= '0;
      period_least    <= '1;
      middle_fill     <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [9:0] sum;
        sum = {1'b0, period_greatest[c]} + {1'b0, period_least[c]};
        if (flush[c]) begin
          period_greatest[c] <= '0;
          period_least[c]    <= '1;
          middle_fill[c]     <= '0;
        end else if (read_last) begin
          period_greatest[c] <= fill[c];
          period_least[c]    <= fill[c];
          middle_fill[c]     <= sum[9:1];
        end else begin
          if (fill[c] > period_greatest[c]) period_greatest[c] <= fill[c];
          if (fill[c] < period_least[c])    period_least[c]    <= fill[c];
        end
      end
    end
  end

  // ==========================================================================
  // Flush and events
  // ==========================================================================

  always_comb begin
    flush_next = cfg_restart
               | (running & ~client_locked)
               | (table_load ? table_changed : 8'd0)
               | late_client
               | far_client
               | underflow_client;
    if (!cfg_enable || !aligned || realign) begin
      flush_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush     <= '1;
      underflow <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      flush     <= flush_next;
      underflow <= (late_client != 8'd0) || (underflow_client != 8'd0);
      overflow  <= (far_client != 8'd0) || queue_drop;
    end
  end

  assign client_running   = running & ~observing;
  assign ra_hold          = apply_hold;
  // Clients whose next block may carry an inserted idle. A client of three
  // or more slots asks for none while its inserts are stopped and its fill
  // is not low, because a row counted with an idle that never comes holds
  // back rows.
  assign ra_insert_wanted = running & insert_flag & last_bound & (stop_free | {8{!dsk_insert_stop}});

  // Blocks held from stage 2 to the bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_queued <= '0;
    end else begin
      logic [6:0] total;
      total = '0;
      for (int i = 0; i < 9; i++) begin
        total = total + {6'd0, s2_valid[i]};
      end
      ra_queued <= total + {2'd0, pool_load};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The fill and the place window take a client's stage 2 counts as its
  // blocks placed, and a client that takes the inserted idle has a block
  // kept behind it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        logic [8:0] own_valid;
        for (int i = 0; i < 9; i++) begin
          own_valid[i] = s2_valid[i] && s2_select[i][c];
        end
        assert (flush[c] || s2_masked[c] || (count_nine(own_valid) == s2_kept[c] + {3'd0, s2_idle[c]}))
          else $error("client %0d has %0d blocks in stage 2, counted %0d", c, count_nine(own_valid),
                      s2_kept[c] + {3'd0, s2_idle[c]});
        assert (!(s2_idle[c] && (s2_kept[c] == 4'd0)))
          else $error("client %0d takes the inserted idle without a block", c);
      end
    end
  end

endmodule
