// ============================================================================
// dmp_top_check.svh  FlexE output checker, per-client block order
// ============================================================================

localparam int WAITING = 0;
localparam int RUNNING = 1;

// Rows of the first frame of a new TS map on which a restarted client may
// start. It runs from the first row issued three cycles or more after row 0,
// and row 0 carries no data.
localparam int START_ROW_FIRST = 1;
localparam int START_ROW_LAST  = 3;

// Sync headers that block lock needs before a client may deliver again
localparam int LOCK_HEADERS    = 64;

int      cal_core        [2][80];
int      check_state     [8];
bit      disturb_ok      [8];
bit      garbage_ok      [8];
longint  garbage_seen    [8];
bit      last_term       [8];
int      idle_run        [8];
longint  delivered       [8];
longint  inserted_idles  [8];
longint  deleted_idles   [8];
longint  insert_seen_at  [8][$];
longint  delete_seen_at  [8][$];
longint  restarts        [8];
longint  lost_blocks     [8];
longint  loss_events     [8];
longint  stage_loss_cycle[8];
bit      loss_open       [8];
longint  error_cycle     [8];
bit      start_check     [8];
bit      order_strict    [8];
longint  relock_from     [8];

// Scalars shared with the monitor are set only here and in the monitor,
// because Verilator folds a constant assigned earlier in the reading process
int      error_count     = 0;
longint  cycle           = 0;
longint  start_edge      = 0;
bit      start_seen      = 1'b0;
bit      cal_start_drive = 1'b0;
int      cal_start_phase = 5;
bit      cal_start_enable = 1'b1;
bit      core_release_req = 1'b0;
bit      valid_expected  = 1'b0;
bit      valid_seen      = 1'b0;
bit      last_cal_sel    = 1'b0;
longint  valid_due       = 0;
longint  core_reset_edge = 0;
longint  lane_fall_cycle = -1;
int      lane_fall_index = 0;
int      cal_shift_req   = 0;
bit      realign_pending = 1'b0;
bit      realign_group   = 1'b0;
longint  realign_edge    = 0;
int      realign_count   = 0;

bit      window_on       = 1'b0;
longint  window_cycles   = 0;
longint  window_blocks   = 0;
longint  window_inserted = 0;

// ============================================================================
// Reporting
// ============================================================================

function automatic void check_fail(string text);
  error_count++;
  if (error_count <= 40)
    $display("%t check failed: %s", $realtime, text);
  if (error_count == 40)
    $display("%t further failures not printed", $realtime);
endfunction

// A client whose TS set is being changed may receive chunks of the old set
// until the line follows the new map, so its blocks may be garbage then
function automatic void unexpected_block(int c, string text);
  if (garbage_ok[c]) begin
    if (check_state[c] == RUNNING)
      restarts[c]++;
    check_state[c] = WAITING;
    garbage_seen[c]++;
  end else begin
    check_fail(text);
  end
endfunction

// The first loss of each client in a stage is kept for its report
function automatic void note_loss(int c);
  loss_events[c]++;
  if (stage_loss_cycle[c] < 0)
    stage_loss_cycle[c] = cycle;
endfunction

// ============================================================================
// One calendar slot
// ============================================================================

function automatic void check_slot(int slot, int group, logic [65:0] block, int sel);
  int          c;
  int          tag;
  int          seq;
  int          front_seq;
  int          gap;
  int          start_first;
  int          start_last;
  int          headers;
  sent_block_t front;

  c = cal_core[sel][slot];

  if (c < 0) begin
    if (block != ERROR_BLOCK)
      check_fail($sformatf("slot %0d has no client but carries %h", slot, block));
    return;
  end

  // A loss is reported once. The client is then followed through its
  // restart, and the blocks it skips are counted as lost.
  if (block == ERROR_BLOCK) begin
    error_cycle[c] = cycle;
    if (check_state[c] == RUNNING) begin
      if (!disturb_ok[c]) begin
        check_fail($sformatf("client %0d slot %0d: error block while running, %0d blocks delivered", c, slot,
                             delivered[c]));
        note_loss(c);
        loss_open[c] = 1'b1;
      end
      check_state[c] = WAITING;
      restarts[c]++;
    end
    return;
  end

  if (block == IDLE_BLOCK) begin
    if (check_state[c] != RUNNING)
      return;
    if (!last_term[c]) begin
      unexpected_block(c, $sformatf("client %0d slot %0d: idle inside a frame", c, slot));
      return;
    end
    idle_run[c]++;
    delivered[c]++;
    if (window_on)
      window_blocks++;
    return;
  end

  tag = block_client(block);
  seq = block_seq(block);
  if (tag != c) begin
    unexpected_block(c, $sformatf("slot %0d (client %0d, group %0d) carries a block of client %0d: %h", slot, c,
                                  group, tag, block));
    return;
  end

  if (sent_queue[c].size() == 0) begin
    unexpected_block(c, $sformatf("client %0d: block %h was never sent", c, block));
    return;
  end

  front_seq = block_seq(sent_queue[c][0].block);
  gap = seq - front_seq;

  if (gap < 0) begin
    unexpected_block(c, $sformatf("client %0d: block %0d repeated or out of order (expected %0d)", c, seq,
                                  front_seq));
    return;
  end

  if (gap >= sent_queue[c].size()) begin
    unexpected_block(c, $sformatf("client %0d: block %h was never sent", c, block));
    return;
  end

  if (sent_queue[c][gap].block != block) begin
    unexpected_block(c, $sformatf("client %0d: block %0d corrupted, got %h expected %h", c, seq, block,
                                  sent_queue[c][gap].block));
    return;
  end

  if (gap > 0 && check_state[c] == RUNNING && (!disturb_ok[c] || order_strict[c])) begin
    check_fail($sformatf("client %0d: %0d blocks lost before block %0d", c, gap, seq));
    lost_blocks[c] += gap;
    note_loss(c);
  end
  if (loss_open[c] && check_state[c] != RUNNING) begin
    lost_blocks[c] += gap;
    loss_open[c] = 1'b0;
  end

  // First block after a restart on a new TS map
  if (check_state[c] != RUNNING && start_check[c]) begin
    start_first = -1;
    start_last = -1;
    for (int r = 1; r < MAP_ROWS; r++) begin
      if (map_row_seq[c][r] == seq && start_first < 0)
        start_first = r;
      if (map_row_seq[c][r] == seq)
        start_last = r;
    end
    $display("%t client %0d started on block %0d, rows %0d to %0d", $realtime, c, seq, start_first, start_last);
    if (start_last < START_ROW_FIRST || start_first > START_ROW_LAST)
      check_fail($sformatf("client %0d started on block %0d, not in rows %0d to %0d of the new TS map (blocks %0d to %0d)",
                           c, seq, START_ROW_FIRST, START_ROW_LAST, map_row_seq[c][START_ROW_FIRST],
                           map_row_seq[c][START_ROW_LAST]));
    start_check[c] = 1'b0;
  end

  // First block after the client got its TS set back. Block lock must be
  // found again from the first block received whole, idles counted.
  if (check_state[c] != RUNNING && relock_from[c] >= 0) begin
    headers = 0;
    for (int i = int'(relock_from[c] - front_seq) + 1; i <= gap; i++)
      if (i >= 0)
        headers += sent_queue[c][i].idles_before + 1;
    $display("%t client %0d started on block %0d, %0d blocks after block %0d", $realtime, c, seq, headers,
             relock_from[c]);
    if (headers < LOCK_HEADERS)
      check_fail($sformatf("client %0d slot %0d: started on block %0d, %0d blocks after block %0d at row 1 of its returned TS set, fewer than the %0d that block lock needs",
                           c, slot, seq, headers, relock_from[c], LOCK_HEADERS));
    relock_from[c] = -1;
  end

  // Blocks skipped on a restart are dropped here
  for (int i = 0; i < gap; i++)
    void'(sent_queue[c].pop_front());
  front = sent_queue[c].pop_front();

  if (check_state[c] == RUNNING && gap == 0) begin
    if (idle_run[c] > front.idles_before) begin
      inserted_idles[c] += idle_run[c] - front.idles_before;
      repeat (idle_run[c] - front.idles_before)
        insert_seen_at[c].push_back(cycle);
      if (window_on)
        window_inserted += idle_run[c] - front.idles_before;
    end else begin
      deleted_idles[c] += front.idles_before - idle_run[c];
      repeat (front.idles_before - idle_run[c])
        delete_seen_at[c].push_back(cycle);
    end
  end

  check_state[c] = RUNNING;
  last_term[c] = block_is_term(block);
  idle_run[c] = 0;
  delivered[c]++;
  if (window_on)
    window_blocks++;
endfunction

// ============================================================================
// First group 0 of a new calendar alignment
// ============================================================================

// The realignment flushes every client, so its first group 0 carries only
// error blocks
function automatic void check_realign_group(int sel);
  logic [65:0] block;
  int          c;

  for (int p = 0; p < 5; p++) begin
    block = flexe_data[66 * p +: 66];
    c = cal_core[sel][p];
    if (c < 0 || block == ERROR_BLOCK)
      continue;
    if (block == IDLE_BLOCK)
      check_fail($sformatf("slot %0d (client %0d) carries an idle in the first group 0 of the new calendar alignment",
                           p, c));
    else
      check_fail($sformatf("slot %0d (client %0d) carries block %0d of client %0d in the first group 0 of the new calendar alignment",
                           p, c, block_seq(block), block_client(block)));
  end
endfunction

// ============================================================================
// FlexE output monitor
// ============================================================================

// A calendar start sampled at edge t puts group 0 in the cycle launched by
// edge t + FLEXE_LATENCY, which the bench samples one edge later
always @(posedge core_clk) begin
  int     group;
  int     sel;
  longint launch_edge;
  bit     is_error;

  cycle++;

  if (flexe_cal_start && core_rst_n) begin
    if (!start_seen) begin
      valid_due = cycle + FLEXE_LATENCY + 1;
      valid_expected = 1'b1;
    end
    if (start_seen && (cycle - start_edge) % 16 != 0) begin
      realign_edge = cycle;
      realign_pending = 1'b1;
    end else begin
      start_edge = cycle;
    end
    start_seen = 1'b1;
  end

  // A pulse at another phase takes over at its own group 0, and the groups
  // of the old phase run on until then
  realign_group = 1'b0;
  if (realign_pending && cycle == realign_edge + FLEXE_LATENCY + 1) begin
    start_edge = realign_edge;
    realign_pending = 1'b0;
    realign_group = 1'b1;
    realign_count++;
  end

  group = int'((cycle - start_edge - FLEXE_LATENCY - 1 + 64'd1600) % 16);

  if (!core_rst_n) begin
    valid_expected = 1'b0;
    valid_seen = 1'b0;
    start_seen = 1'b0;
    realign_pending = 1'b0;
  end

  if (cycle >= core_reset_edge + 2) begin
    if (flexe_valid && !(valid_expected && cycle >= valid_due))
      check_fail("flexe_valid high before the first group 0 after core reset");
    if (valid_expected && cycle >= valid_due && !flexe_valid)
      check_fail("flexe_valid low after the first group 0");
    if (!flexe_valid && flexe_cal_sel)
      check_fail("flexe_cal_sel high while flexe_valid is low");
  end

  if (flexe_valid && valid_seen && flexe_cal_sel != last_cal_sel && group != 0)
    check_fail($sformatf("flexe_cal_sel changed in group %0d", group));
  last_cal_sel = flexe_cal_sel;

  if (flexe_valid && valid_expected && cycle >= valid_due) begin
    valid_seen = 1'b1;
    sel = int'(flexe_cal_sel);
    if (realign_group)
      check_realign_group(sel);
    for (int p = 0; p < 5; p++)
      check_slot(5 * group + p, group, flexe_data[66 * p +: 66], sel);
    if (window_on)
      window_cycles++;
  end

  // Lane reset assertion, for one calendar period from the first error block
  if (lane_fall_cycle >= 0) begin
    launch_edge = cycle - 1 - lane_fall_cycle;
    if (launch_edge >= 1 && flexe_valid) begin
      sel = int'(flexe_cal_sel);
      for (int p = 0; p < 5; p++) begin
        if (cal_core[sel][5 * group + p] >= 0) begin
          is_error = flexe_data[66 * p +: 66] == ERROR_BLOCK;
          if (launch_edge < LANE_RESET_LATENCY && is_error)
            check_fail($sformatf("slot %0d: error block launched by edge %0d after the fall of lane_rst_n[%0d]",
                                 5 * group + p, launch_edge, lane_fall_index));
          if (launch_edge >= LANE_RESET_LATENCY && !is_error)
            check_fail($sformatf("slot %0d: client block launched by edge %0d after the fall of lane_rst_n[%0d]",
                                 5 * group + p, launch_edge, lane_fall_index));
        end
      end
    end
    if (launch_edge >= LANE_RESET_LATENCY + 15)
      lane_fall_cycle = -1;
  end

  // The calendar start goes in the first cycle after the core reset ends,
  // which is the second edge after the release
  if (core_release_req) begin
    core_release_req = 1'b0;
    core_rst_n <= 1'b1;
    cal_start_phase = int'((cycle + 3) % 16);
  end

  if (cal_shift_req != 0) begin
    cal_start_phase = (cal_start_phase + cal_shift_req) % 16;
    cal_shift_req = 0;
  end
  cal_start_drive = cal_start_enable && (((cycle + 1) % 16) == longint'(cal_start_phase));
  flexe_cal_start <= cal_start_drive;
end

always @(negedge core_rst_n)
  core_reset_edge = cycle;

// ============================================================================
// Calendar select record
// ============================================================================

int      valid_rises      = 0;
bit      valid_rise_sel   = 1'b0;
longint  cal_sel_changes  = 0;
bit      valid_before     = 1'b0;
bit      cal_sel_before   = 1'b0;

always @(posedge core_clk) begin
  if (flexe_valid && !valid_before) begin
    valid_rises++;
    valid_rise_sel = flexe_cal_sel;
  end
  if (flexe_valid && valid_before && flexe_cal_sel != cal_sel_before)
    cal_sel_changes++;
  valid_before = flexe_valid;
  cal_sel_before = flexe_cal_sel;
end

// ============================================================================
// Helpers for the test sequences
// ============================================================================

initial begin
  for (int c = 0; c < 8; c++) begin
    check_state[c] = WAITING;
    disturb_ok[c] = 1'b1;
    garbage_ok[c] = 1'b0;
    garbage_seen[c] = 0;
    last_term[c] = 1'b0;
    idle_run[c] = 0;
    delivered[c] = 0;
    inserted_idles[c] = 0;
    deleted_idles[c] = 0;
    restarts[c] = 0;
    lost_blocks[c] = 0;
    loss_events[c] = 0;
    stage_loss_cycle[c] = -1;
    loss_open[c] = 1'b0;
    error_cycle[c] = 0;
    start_check[c] = 1'b0;
    order_strict[c] = 1'b0;
    relock_from[c] = -1;
  end
  for (int s = 0; s < 80; s++) begin
    cal_core[0][s] = -1;
    cal_core[1][s] = -1;
  end
end

function automatic bit clients_running(bit [7:0] mask);
  for (int c = 0; c < 8; c++)
    if (mask[c] && check_state[c] != RUNNING)
      return 1'b0;
  return 1'b1;
endfunction

function automatic longint delivered_min(bit [7:0] mask);
  longint least;

  least = 64'h7FFF_FFFF_FFFF_FFFF;
  for (int c = 0; c < 8; c++)
    if (mask[c] && delivered[c] < least)
      least = delivered[c];
  return least;
endfunction

function automatic longint delivered_sum();
  longint sum;

  sum = 0;
  for (int c = 0; c < 8; c++)
    sum += delivered[c];
  return sum;
endfunction

function automatic longint lost_sum();
  longint sum;

  sum = 0;
  for (int c = 0; c < 8; c++)
    sum += lost_blocks[c];
  return sum;
endfunction

function automatic longint loss_event_sum();
  longint sum;

  sum = 0;
  for (int c = 0; c < 8; c++)
    sum += loss_events[c];
  return sum;
endfunction
