// ============================================================================
// dmp_top_tests.svh  Test sequences of the top testbench
// ============================================================================

longint restart_snapshot [8];

function automatic void take_snapshot();
  for (int c = 0; c < 8; c++)
    restart_snapshot[c] = restarts[c];
endfunction

// ============================================================================
// Client layouts of the ppm runs
// ============================================================================

// Core cycles of each stage of ppm_plus and ppm_minus, counted from the
// cycle in which every client of the stage runs
localparam int PLUS_FULL_CYCLES   = 30000;
localparam int PLUS_SMALL_CYCLES  = 20000;
localparam int MINUS_COUNT_CYCLES = 6000;
localparam int MINUS_SMALL_CYCLES = 20000;

string  ppm_layouts      [$];
int     ppm_stage_cycles [$];
int     stage_ts         [2][80];
int     stage_cal        [2][80];
real    long_run_us;
string  long_restart;
string  fixed_names      [$];

// Every layout takes the planned thresholds
function automatic void set_layout(string layout);
  case (layout)
    "small": begin
      for (int c = 0; c < 8; c++)
        client_slots[c] = $urandom_range(1, 2);
    end
    "threes_30":  set_sizes(3, 3, 3, 3, 3, 3, 3, 30);
    "threes_59":  set_sizes(3, 3, 3, 3, 3, 3, 3, 59);
    "medium":     set_sizes(3, 4, 5, 6, 7, 8, 8, 23);
    "mixed_full": set_sizes(1, 2, 3, 4, 5, 6, 8, 51);
    default:      check_fail($sformatf("unknown layout %s", layout));
  endcase
  build_random_config();
  set_thresholds(4, 6);
endfunction

// Both stages are drawn before the line starts, so the layout of each stage
// depends on the seed alone and not on when the stage begins
function automatic void draw_stages();
  foreach (ppm_layouts[k]) begin
    set_layout(ppm_layouts[k]);
    stage_ts[k] = cfg_ts;
    stage_cal[k] = cfg_cal;
  end
  load_stage(0);
endfunction

function automatic void load_stage(int k);
  cfg_ts = stage_ts[k];
  cfg_cal = stage_cal[k];
  update_client_mask();
  set_thresholds(4, 6);
endfunction

// Long runs outside the sign-off bench, chosen by plusargs
function automatic void configure_long_run();
  string layout;

  if (!$value$plusargs("ppm=%f", lane_ppm))
    lane_ppm = 20.0;
  if (!$value$plusargs("layout=%s", layout))
    layout = "small";
  if (!$value$plusargs("run_us=%f", long_run_us))
    long_run_us = 2000.0;
  if (!$value$plusargs("restart=%s", long_restart))
    long_restart = "none";
  skew_spread = 82;
  ppm_layouts = '{layout};
  set_layout(layout);
  watchdog_ns = 1000.0 * long_run_us + 80000.0;
endfunction

// ============================================================================
// Settings of each run
// ============================================================================

function automatic void configure_test();
  define_fixed_stages();
  case (test_name)
    "workload": begin
      set_sizes(20, 16, 12, 10, 8, 6, 5, 3);
      build_random_config();
      set_thresholds(4, 6);
    end
    "ppm_plus": begin
      lane_ppm = 20.0;
      skew_spread = 82;
      ppm_layouts = '{"threes_59", "small"};
      ppm_stage_cycles = '{PLUS_FULL_CYCLES, PLUS_SMALL_CYCLES};
      fixed_names = '{"steady", "threes_fixed", "full_client1", "full_client2"};
      watchdog_ns = 160000.0;
      draw_stages();
    end
    "ppm_minus": begin
      lane_ppm = -20.0;
      skew_spread = 82;
      ppm_layouts = '{"threes_30", "small"};
      ppm_stage_cycles = '{MINUS_COUNT_CYCLES, MINUS_SMALL_CYCLES};
      fixed_names = '{"threes_30_fixed", "fives_fixed"};
      draw_stages();
    end
    "small_fixed": begin
      fixed_names = '{"small_pair", "small_seven", "small_eight"};
    end
    "ppm_long": begin
      configure_long_run();
    end
    "worst_calendar": begin
      for (int s = 0; s < 80; s++) begin
        cfg_ts[s] = s % 8;
        cfg_cal[s] = s % 8;
      end
      update_client_mask();
      set_thresholds(4, 6);
    end
    "cal_switch": begin
      set_sizes(8, 7, 20, 20, 7, 6, 6, 6);
      build_pair_config();
      set_thresholds(4, 6);
    end
    "idle_insert": begin
      build_random_config();
      set_thresholds(0, 6);
    end
    "reset_ahb": begin
      set_sizes(15, 13, 11, 10, 9, 8, 8, 6);
      skew_spread = 82;
      build_random_config();
      set_thresholds(4, 6);
    end
    "registers": begin
      for (int s = 0; s < 80; s++) begin
        cfg_ts[s] = -1;
        cfg_cal[s] = -1;
      end
      update_client_mask();
      set_thresholds(4, 6);
    end
    default: begin
      set_sizes(15, 13, 11, 10, 9, 8, 8, 6);
      skew_spread = 60;
      build_random_config();
      set_thresholds(4, 6);
    end
  endcase
endfunction

// ============================================================================
// Dispatcher
// ============================================================================

task automatic run_test();
  case (test_name)
    "workload":       test_workload();
    "ppm_plus":       test_ppm();
    "ppm_minus":      test_ppm();
    "ppm_long":       test_ppm_long();
    "small_fixed":    test_fixed();
    "worst_calendar": test_worst_calendar();
    "reset_core":     test_reset_core();
    "reset_lane":     test_reset_lane();
    "reset_ahb":      test_reset_ahb();
    "cal_switch":     test_cal_switch();
    "idle_insert":    test_idle_insert();
    "line_errors":    test_line_errors();
    "registers":      test_registers();
    "clock_stop":     test_clock_stop();
    default:          check_fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// ============================================================================
// Sustained workload
// ============================================================================

task automatic test_workload();
  real    figure;
  real    start_ns;

  start_traffic("workload");
  core_cycles(FRAME_CYCLES);

  start_ns = $realtime;
  window_on = 1'b1;
  core_cycles(10000);
  window_on = 1'b0;

  figure = real'(window_blocks - window_inserted) / real'(window_cycles);
  $display("FIGURE blocks_per_cycle %0.4f", figure);
  $display("FIGURE window_start_ns %0.1f", start_ns);
  $display("FIGURE window_end_ns %0.1f", $realtime);
  if (figure < 4.99)
    check_fail($sformatf("blocks_per_cycle %0.4f below 4.99", figure));

  expect_status_running();
  expect_clean_counters();
  expect_idle_counts();
  expect_delivery(1000);
endtask

// ============================================================================
// Lane clock offset with full skew
// ============================================================================

longint      stage_delivered [8];
longint      stage_lost      [8];
longint      stage_inserted  [8];
longint      stage_deleted   [8];
longint      stage_cycle;
longint      stage_count_cycle;
logic [31:0] stage_underflow;
logic [31:0] stage_insert_count;
logic [31:0] stage_delete_count;

task automatic begin_stage();
  for (int c = 0; c < 8; c++) begin
    stage_delivered[c] = delivered[c];
    stage_lost[c] = lost_blocks[c];
    stage_inserted[c] = inserted_idles[c];
    stage_deleted[c] = deleted_idles[c];
  end
  stage_cycle = cycle;
  for (int c = 0; c < 8; c++)
    stage_loss_cycle[c] = -1;
  reg_read(REG_UNDERFLOW, stage_underflow);
  reg_read(REG_INSERT, stage_insert_count);
  reg_read(REG_DELETE, stage_delete_count);
  stage_count_cycle = cycle;
  reg_write(REG_IRQ_STATUS, 32'hFF);
endtask

// An idle is counted at its placement and seen at the output with the next
// client block, up to eight line idles of a one-slot client and the lead
// later, and held rows can delay that block further. Idles seen within this
// many cycles of the first counter read can be counted before it, so they
// are not held to the counters.
localparam int IDLE_SEEN_LATENCY = 1024;

// A counter must rise by no fewer idles than the scoreboard saw inserted or
// deleted between first + IDLE_SEEN_LATENCY and last. An idle is inserted
// before an arriving block or deleted as one, and a row ends at most eight
// blocks, so over the given cycles it can rise by at most eight a cycle.
function automatic void check_idle_count(input string label, input bit insert, input logic [31:0] count_first,
                                         input logic [31:0] count_last, input longint first, input longint last,
                                         input longint cycles);
  logic [31:0] rise;
  longint      seen;
  string       name;

  rise = count_last - count_first;
  seen = 0;
  for (int c = 0; c < 8; c++) begin
    if (insert) begin
      foreach (insert_seen_at[c][i])
        if (insert_seen_at[c][i] > first + IDLE_SEEN_LATENCY && insert_seen_at[c][i] <= last)
          seen++;
    end else begin
      foreach (delete_seen_at[c][i])
        if (delete_seen_at[c][i] > first + IDLE_SEEN_LATENCY && delete_seen_at[c][i] <= last)
          seen++;
    end
  end

  name = insert ? "INSERT_COUNT" : "DELETE_COUNT";
  $display("%t %s: %s +%0d, %0d idles seen", $realtime, label, name, rise, seen);
  if (longint'(rise) < seen)
    check_fail($sformatf("%s: %s rose by %0d, below the %0d idles seen %s", label, name, rise, seen,
                         insert ? "inserted" : "deleted"));
  if (longint'(rise) > 8 * cycles)
    check_fail($sformatf("%s: %s rose by %0d in %0d cycles", label, name, rise, cycles));
endfunction

// Losses of the stage as the scoreboard, UNDERFLOW_COUNT and the underflow
// and deskew overflow events see them, and the idles of each client. A stage
// begins before its clients start, so a loss soon after a start counts.
task automatic end_stage(input string label);
  logic [31:0] underflow;
  logic [31:0] insert_count;
  logic [31:0] delete_count;
  longint      blocks;
  longint      lost;
  longint      inserted;
  longint      deleted;
  int          stopped;
  longint      count_cycle;

  count_cycle = cycle;
  reg_read(REG_UNDERFLOW, underflow);
  reg_read(REG_INSERT, insert_count);
  reg_read(REG_DELETE, delete_count);

  blocks = 0;
  lost = 0;
  inserted = 0;
  deleted = 0;
  stopped = 0;
  for (int c = 0; c < 8; c++) begin
    if (!client_mask[c])
      continue;
    $display("  client %0d: %2d slots, %8d blocks, %5d inserted, %5d deleted, %4d lost, %0s", c, client_slots[c],
             delivered[c] - stage_delivered[c], inserted_idles[c] - stage_inserted[c],
             deleted_idles[c] - stage_deleted[c], lost_blocks[c] - stage_lost[c],
             check_state[c] == RUNNING ? "running" : "stopped");
    blocks += delivered[c] - stage_delivered[c];
    lost += lost_blocks[c] - stage_lost[c];
    inserted += inserted_idles[c] - stage_inserted[c];
    deleted += deleted_idles[c] - stage_deleted[c];
    if (check_state[c] != RUNNING)
      stopped++;
  end
  $display("%t ppm stage %s at %0.1f ppm: %0d cycles, %0d blocks, %0d lost, %0d clients stopped, UNDERFLOW_COUNT +%0d, %0d idles inserted (INSERT_COUNT +%0d), %0d deleted (DELETE_COUNT +%0d)",
           $realtime, label, lane_ppm, cycle - stage_cycle, blocks, lost, stopped,
           underflow[15:0] - stage_underflow[15:0], inserted, insert_count - stage_insert_count, deleted,
           delete_count - stage_delete_count);

  if (underflow[15:0] != stage_underflow[15:0])
    check_fail($sformatf("stage %s: UNDERFLOW_COUNT rose by %0d", label, underflow[15:0] - stage_underflow[15:0]));
  if (stopped > 0)
    check_fail($sformatf("stage %s: %0d clients not running at its end", label, stopped));
  check_idle_count({"stage ", label}, 1'b1, stage_insert_count, insert_count, stage_count_cycle, count_cycle,
                   cycle - stage_cycle);
  check_idle_count({"stage ", label}, 1'b0, stage_delete_count, delete_count, stage_count_cycle, count_cycle,
                   cycle - stage_cycle);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h60);
endtask

// Each client is judged strictly from its first error block after the
// given cycle, which is its flush, so a loss soon after its restart counts.
// The next stage begins once every client is flushed.
task automatic wait_all_restarted(input longint mark, input string what);
  bit [7:0] flushed;
  int       waited;
  bit       done;

  flushed = 8'h00;
  waited = 0;
  do begin
    @(posedge core_clk);
    waited++;
    done = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (client_mask[c] && !flushed[c] && error_cycle[c] >= mark) begin
        flushed[c] = 1'b1;
        set_strict(8'd1 << c);
        if (flushed == client_mask)
          begin_stage();
      end
      if (client_mask[c] && (!flushed[c] || check_state[c] != RUNNING))
        done = 1'b0;
    end
  end while (!done && waited < 12 * FRAME_CYCLES);
  if (!done)
    check_fail($sformatf("%s: clients did not stop and recover within %0d cycles", what, waited));
  core_cycles(300);
endtask

// Every layout gives each client another slot count, so all clients are
// flushed and start again on the new layout. The line takes the new map at
// the frame at which the design does, so no client sees foreign chunks.
task automatic change_layout(input int k);
  longint mark;

  set_disturbed(8'hFF);
  for (int c = 0; c < 8; c++)
    loss_open[c] = 1'b0;
  load_stage(k);
  for (int c = 0; c < 8; c++)
    reg_write(REG_THRESH + 12'(4 * c), {7'b0, 9'(cfg_delete[c]), 7'b0, 9'(cfg_insert[c])});
  mark = cycle;
  apply_with_line(8'h00, 1'b1);
  wait_all_restarted(mark, $sformatf("layout %s", ppm_layouts[k]));
endtask

// Clients are judged strictly from the apply on, so a loss in the first
// cycles after a client starts is not taken for a restart
task automatic start_strict();
  release_resets();
  program_all();
  set_strict(client_mask);
  begin_stage();
  expect_lock_times();
  wait_running(client_mask, 12 * FRAME_CYCLES, test_name);
endtask

task automatic test_ppm();
  longint seen_inserted;

  start_strict();
  foreach (ppm_layouts[k]) begin
    if (k > 0)
      change_layout(k);
    core_cycles(ppm_stage_cycles[k]);
    end_stage(ppm_layouts[k]);
  end

  expect_status_running();
  reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF);
  for (int i = 0; i < 8; i++)
    reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'h0, 32'hFFFF);
  expect_idle_counts();

  seen_inserted = 0;
  for (int c = 0; c < 8; c++)
    seen_inserted += inserted_idles[c];
  if (lane_ppm < 0.0 && seen_inserted == 0)
    check_fail("no idle was inserted below the insert threshold");

  test_fixed();
endtask

// ============================================================================
// Fixed stages
// ============================================================================

// Every domain is reset, the line starts again at the stage's offset and
// skew, and the clients are brought up as the integration notes (section
// 8.1) say on fixed register words. The clients are judged from the
// bring-up on, so a loss soon after a start counts. The stage ends the given
// core cycles after the release of its resets.
typedef struct {
  real         ppm;
  int          skew;
  bit          exact_skew;
  int          lane_skews [8];
  int          seed;
  int          cycles;
  logic [31:0] thresh     [8];
  logic [31:0] tsmap      [10];
  logic [31:0] calendar   [10];
  int          slots      [8];
} fixed_stage_t;

fixed_stage_t fixed_stages [string];

// Each stage draws from its own seed offset, so that a change to another
// stage does not move its draws. The offsets of the stages after
// threes_fixed were chosen so that the RTL of commit 77b92e2 loses a block
// in each at the default seed, except in fives_fixed, which lost none at
// offsets 34 to 123. A loss also depends on the phase of the lane clocks at
// the release, so a change to the length of an earlier stage of the same
// run can move it.
function automatic void define_fixed_stages();

  // Seven clients of 10, 8, 8, 9, 10, 8 and 9 slots, each but client 4 on
  // consecutive slots, so its reads come in a burst of two or three cycles
  fixed_stages["steady"] = '{
    ppm: 19.9, skew: 6, exact_skew: 1'b0, lane_skews: '{default: 0}, seed: 1009, cycles: 20000,
    thresh:   '{32'h001E_0014, 32'h0018_0010, 32'h0018_0010, 32'h001B_0012,
                32'h001E_0014, 32'h0018_0010, 32'h001B_0012, 32'h01FF_0000},
    tsmap:    '{32'h7AB9_01BC, 32'hC381_91CB, 32'hB689_3D88, 32'hDDBA_C8CA, 32'hB98C_D1A8,
                32'hA3CE_E01E, 32'h5A0D_EEE7, 32'hED1B_E9D8, 32'h99AA_78B7, 32'hE8DC_C9BC},
    calendar: '{32'hCC5C_C3EE, 32'hBBBB_BB77, 32'hAA62_CBBB, 32'h9CAA_AAAA, 32'h2999_9999,
                32'h8888_822C, 32'h6368_8888, 32'hDDDD_027C, 32'hC335_DDDD, 32'hEEEE_EEEC},
    slots:    '{10, 8, 8, 9, 10, 8, 9, 0}
  };

  // Full load, seven clients of three slots and one of 59
  fixed_stages["threes_fixed"] = '{
    ppm: 20.0, skew: 81, exact_skew: 1'b0, lane_skews: '{default: 0}, seed: 21, cycles: 30000,
    thresh:   '{32'h0009_0006, 32'h0009_0006, 32'h0009_0006, 32'h00B1_0076,
                32'h0009_0006, 32'h0009_0006, 32'h0009_0006, 32'h0009_0006},
    tsmap:    '{32'hBBCB_BBBB, 32'hB8FB_BBBB, 32'hBBBB_8BFB, 32'h9BBB_BB9B, 32'hB8BB_BBBD,
                32'hBBBD_BBBB, 32'hDBBB_BBBB, 32'hBBBF_9BCA, 32'hBEAB_BCBA, 32'hBBEB_BBBE},
    calendar: '{32'hBBAD_BBBB, 32'hBBBB_CDBB, 32'h9CFB_B9AF, 32'hBBBB_BBBB, 32'hABBB_8BBB,
                32'h8BDB_BBBB, 32'hFBBB_BBBB, 32'h8BEB_BBBB, 32'hBBBB_BBBB, 32'hB9EB_ECBB},
    slots:    '{3, 3, 3, 59, 3, 3, 3, 3}
  };

  // The same load with client 1 and then client 2 of 59 slots
  fixed_stages["full_client1"] = '{
    ppm: 20.0, skew: 81, exact_skew: 1'b0, lane_skews: '{default: 0}, seed: 60, cycles: 33000,
    thresh:   '{32'h0009_0006, 32'h00B1_0076, 32'h0009_0006, 32'h0009_0006,
                32'h0009_0006, 32'h0009_0006, 32'h0009_0006, 32'h0009_0006},
    tsmap:    '{32'h8C99_999F, 32'h9CD9_8999, 32'h9999_9E9F, 32'h9AAF_99E9, 32'h9E98_B99D,
                32'h9C99_9999, 32'h9A99_9999, 32'hB999_99D9, 32'h9999_9999, 32'h999B_9999},
    calendar: '{32'hE9A8_9999, 32'h9D9A_999D, 32'h9999_9999, 32'h99F9_999C, 32'h99C9_9999,
                32'h9999_9D98, 32'h9C99_FE8A, 32'h9999_9BF9, 32'h999B_9E9B, 32'h9999_9999},
    slots:    '{3, 59, 3, 3, 3, 3, 3, 3}
  };

  fixed_stages["full_client2"] = '{
    ppm: 20.0, skew: 81, exact_skew: 1'b0, lane_skews: '{default: 0}, seed: 62, cycles: 30000,
    thresh:   '{32'h0009_0006, 32'h0009_0006, 32'h00B1_0076, 32'h0009_0006,
                32'h0009_0006, 32'h0009_0006, 32'h0009_0006, 32'h0009_0006},
    tsmap:    '{32'hAAAA_AAAA, 32'hAAAA_AAAA, 32'hAAAA_AAA8, 32'hAAAA_AAFA, 32'hABAA_CCEA,
                32'hAAAC_DAA9, 32'h9EAD_BAAA, 32'hAAFD_AB8A, 32'hAEAA_AAAA, 32'hAAAA_FA89},
    calendar: '{32'hAAAA_AAAA, 32'hAAAA_AABA, 32'hAAA8_AAA8, 32'hCAAE_AA9A, 32'hBAA9_AAAF,
                32'hABCA_8AFA, 32'hAEAA_AAAA, 32'hAAAA_DCAA, 32'hAAAD_AAAA, 32'hA9AA_EFDA},
    slots:    '{3, 3, 59, 3, 3, 3, 3, 3}
  };

  // Seven clients of three slots and client 4 of 30
  fixed_stages["threes_30_fixed"] = '{
    ppm: -20.0, skew: 81, exact_skew: 1'b0, lane_skews: '{default: 0}, seed: 80, cycles: 12000,
    thresh:   '{32'h0009_0006, 32'h0009_0006, 32'h0009_0006, 32'h0009_0006,
                32'h005A_003C, 32'h0009_0006, 32'h0009_0006, 32'h0009_0006},
    tsmap:    '{32'h34DC_C870, 32'hC4BB_CE94, 32'h4CA9_FCC0, 32'h4CCC_C63A, 32'hC4C7_DC2C,
                32'hC586_7C56, 32'hCC5C_1B3E, 32'hC90C_CCD7, 32'h5C50_FCEF, 32'hCC7C_CA38},
    calendar: '{32'h4D10_C6CE, 32'h5CC9_CD6A, 32'h94C6_67C9, 32'h246A_CFC8, 32'h33C8_8CCC,
                32'hB7BC_C7A2, 32'h5CF3_0F1C, 32'hC776_3CCB, 32'h4C4C_CCCC, 32'hCCEE_7CCD},
    slots:    '{3, 3, 3, 3, 30, 3, 3, 3}
  };

  // Clients of 5, 5 and 6 slots
  fixed_stages["fives_fixed"] = '{
    ppm: -20.0, skew: 81, exact_skew: 1'b1, lane_skews: '{72, 24, 81, 79, 18, 49, 33, 1}, seed: 34,
    cycles: 12000,
    thresh:   '{32'h000F_000A, 32'h000F_000A, 32'h0012_000C, 32'h01FF_0000,
                32'h01FF_0000, 32'h01FF_0000, 32'h01FF_0000, 32'h01FF_0000},
    tsmap:    '{32'h6118_0550, 32'h1933_5171, 32'h5510_8919, 32'h64AA_0834, 32'h9863_0219,
                32'h2615_4504, 32'h433A_60A1, 32'h2436_5437, 32'h75A0_5782, 32'h514A_7473},
    calendar: '{32'h5A47_76A6, 32'h5857_5184, 32'h1022_8421, 32'h4580_4668, 32'h0956_2412,
                32'h7705_9722, 32'h2194_2649, 32'h46A6_7901, 32'hA024_0A33, 32'h775A_5652},
    slots:    '{5, 5, 6, 0, 0, 0, 0, 0}
  };

  // Clients of one and two slots on the held-lead rule
  fixed_stages["small_pair"] = '{
    ppm: -3.7, skew: 29, exact_skew: 1'b1, lane_skews: '{0, 19, 20, 27, 29, 14, 0, 29}, seed: 52,
    cycles: 17000,
    thresh:   '{32'h003D_0009, 32'h003D_0009, 32'h01FF_0000, 32'h01FF_0000,
                32'h01FF_0000, 32'h01FF_0000, 32'h01FF_0000, 32'h01FF_0000},
    tsmap:    '{32'h7125_3690, 32'h5746_1341, 32'h1133_1188, 32'h6627_5256, 32'h0157_2700,
                32'h3405_4447, 32'h6375_4563, 32'h4431_6236, 32'h0125_3317, 32'h1373_4672},
    calendar: '{32'h2536_5321, 32'h6117_2565, 32'h5066_4331, 32'h2388_4454, 32'h1773_1332,
                32'h4314_2560, 32'h3632_7646, 32'h5000_9177, 32'h5010_2154, 32'h5045_1140},
    slots:    '{2, 1, 0, 0, 0, 0, 0, 0}
  };

  fixed_stages["small_seven"] = '{
    ppm: -19.5, skew: 29, exact_skew: 1'b1, lane_skews: '{27, 0, 28, 22, 29, 14, 27, 27}, seed: 67,
    cycles: 25000,
    thresh:   '{32'h003D_0009, 32'h003D_0009, 32'h003D_0009, 32'h003D_0009,
                32'h003D_0009, 32'h003D_0009, 32'h003D_0009, 32'h01FF_0000},
    tsmap:    '{32'h5230_2507, 32'h2E05_2291, 32'h0117_6651, 32'h5412_527C, 32'h0432_40A4,
                32'h3546_4036, 32'h0B55_5505, 32'h8073_2756, 32'hA195_5543, 32'h4D31_3716},
    calendar: '{32'h3773_213D, 32'h0156_117E, 32'h2043_104B, 32'h6725_C712, 32'h1521_6726,
                32'hA014_6A31, 32'h5215_4420, 32'h5940_1398, 32'h0414_2732, 32'h5747_7427},
    slots:    '{1, 2, 2, 1, 1, 1, 1, 0}
  };

  fixed_stages["small_eight"] = '{
    ppm: -19.9, skew: 6, exact_skew: 1'b1, lane_skews: '{6, 6, 5, 5, 1, 1, 6, 0}, seed: 50,
    cycles: 18000,
    thresh:   '{default: 32'h003D_0009},
    tsmap:    '{32'h756B_1464, 32'hC217_2164, 32'h652E_3666, 32'h2874_2072, 32'h6337_5722,
                32'h2312_0422, 32'hA991_37F1, 32'h04D6_4711, 32'hE381_52C3, 32'h1400_3772},
    calendar: '{32'h6957_3666, 32'h63E7_5589, 32'h7003_1567, 32'h0028_60E2, 32'h4236_C076,
                32'h6613_2A25, 32'h6735_B26C, 32'h21D6_1013, 32'h4213_12F7, 32'h2443_5543},
    slots:    '{2, 2, 1, 1, 2, 1, 2, 1}
  };
endfunction

function automatic void decode_map(input logic [31:0] words [10], ref int map [80]);
  logic [3:0] entry;

  for (int t = 0; t < 80; t++) begin
    entry = words[t / 8][4 * (t % 8) +: 4];
    map[t] = entry[3] ? int'(entry[2:0]) : -1;
  end
endfunction

// Register words of a bring-up on a fixed TS map and calendar
function automatic void load_fixed_config(input logic [31:0] thresh [8], input logic [31:0] tsmap [10],
                                          input logic [31:0] calendar [10], input int slots [8],
                                          input string what);
  decode_map(tsmap, cfg_ts);
  decode_map(calendar, cfg_cal);
  update_client_mask();
  for (int c = 0; c < 8; c++) begin
    cfg_insert[c] = int'(thresh[c][8:0]);
    cfg_delete[c] = int'(thresh[c][24:16]);
    bring_up_thresh[c] = thresh[c];
    if (client_slots[c] != slots[c])
      check_fail($sformatf("%s calendar gives client %0d %0d slots", what, c, client_slots[c]));
  end
  bring_up_tsmap = tsmap;
  bring_up_calendar = calendar;
endfunction

// Every domain is reset together, and the line starts again at the new
// offset and skew with the loaded clients on its TS
task automatic restart_line(input real ppm, input int skew, input bit exact_skew, input int lane_skews [8]);
  set_disturbed(8'hFF);
  for (int c = 0; c < 8; c++)
    loss_open[c] = 1'b0;
  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  lane_rst_n = 8'h00;
  hresetn = 1'b0;
  core_cycles(4);
  for (int s = 0; s < 80; s++) begin
    cal_core[0][s] = -1;
    cal_core[1][s] = -1;
  end

  lane_ppm = ppm;
  lane_period = LANE_PERIOD / (1.0 + lane_ppm * 1.0e-6);
  line_setup(rows_made / ROWS + 2, 40, skew);
  if (exact_skew)
    line_set_skews(lane_skews);
  bip_flip_row.delete();
  for (int t = 0; t < 80; t++)
    ts_client[t] = cfg_ts[t];
  for (int c = 0; c < 8; c++) begin
    sent_queue[c].delete();
    check_state[c] = WAITING;
    last_term[c] = 1'b0;
    idle_run[c] = 0;
    start_check[c] = 1'b0;
    relock_from[c] = -1;
  end
  #100.0;
endtask

// +fixed_seed_NAME=N replaces the seed offset of stage NAME, for a search
// of the draws under which it loses a block
task automatic fixed_stage(input string name);
  fixed_stage_t stage;
  longint       start_cycle;
  int           offset;
  string        skews;

  if (!fixed_stages.exists(name)) begin
    check_fail($sformatf("unknown fixed stage %s", name));
    return;
  end
  stage = fixed_stages[name];
  offset = stage.seed;
  void'($value$plusargs({"fixed_seed_", name, "=%d"}, offset));

  void'($urandom(seed + offset));
  load_fixed_config(stage.thresh, stage.tsmap, stage.calendar, stage.slots, name);
  restart_line(stage.ppm, stage.skew, stage.exact_skew, stage.lane_skews);
  start_cycle = cycle;
  skews = "";
  for (int i = 0; i < 8; i++)
    skews = {skews, $sformatf(" %0d", lane_skew[i])};
  $display("%t %s stage: lanes at %0.1f ppm, skews%s words, seed offset %0d", $realtime, name, lane_ppm, skews,
           offset);
  expect_power_up_alignment();
  set_strict(client_mask);
  begin_stage();
  bring_up(name, 1'b1);
  $display("%t %s stage: clients running %0d cycles after the release", $realtime, name, cycle - start_cycle);
  while (cycle < start_cycle + stage.cycles)
    @(posedge core_clk);
  end_stage(name);
  for (int c = 0; c < 8; c++)
    if (stage_loss_cycle[c] >= 0)
      $display("%t %s stage: client %0d lost its first block at cycle %0d, %0d cycles after the release", $realtime,
               name, c, stage_loss_cycle[c], stage_loss_cycle[c] - start_cycle);

  expect_status_running();
  reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF);
  for (int i = 0; i < 8; i++)
    reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'h0, 32'hFFFF);
endtask

task automatic test_fixed();
  foreach (fixed_names[k])
    fixed_stage(fixed_names[k]);
endtask

// ============================================================================
// Long ppm runs
// ============================================================================

localparam int LONG_REPORT_CYCLES = 250000;

// An apply that deals every client a new TS set in step with the line
task automatic restart_by_apply();
  longint mark;

  deal_new_ts();
  set_disturbed(client_mask);
  mark = cycle;
  apply_with_line(client_mask);
  wait_all_restarted(mark, "new TS map");
  for (int c = 0; c < 8; c++)
    if (start_check[c])
      check_fail($sformatf("client %0d did not start after the new TS map", c));
endtask

task automatic run_long(input longint total);
  longint done;
  longint step;

  done = 0;
  while (done < total) begin
    step = (total - done < LONG_REPORT_CYCLES) ? total - done : LONG_REPORT_CYCLES;
    core_cycles(int'(step));
    done += step;
    $display("%t %0d cycles, %0d blocks, %0d lost, %0d losses, %0d checks failed", $realtime, cycle,
             delivered_sum(), lost_sum(), loss_event_sum(), error_count);
  end
endtask

task automatic test_ppm_long();
  longint      run_cycles;
  longint      first_cycle;
  longint      inserted;
  longint      deleted;
  logic [31:0] underflow;
  logic [31:0] insert_count;
  logic [31:0] delete_count;

  start_strict();
  run_cycles = longint'(long_run_us * 1000.0 / core_period);
  first_cycle = cycle;

  if (long_restart == "none") begin
    run_long(run_cycles);
    end_stage(ppm_layouts[0]);
  end else begin
    run_long(run_cycles / 2);
    end_stage({ppm_layouts[0], " before the restart"});
    for (int c = 0; c < 8; c++)
      loss_open[c] = 1'b0;
    if (long_restart == "apply") begin
      restart_by_apply();
    end else if (long_restart == "lane") begin
      begin_stage();
      reset_lane_alone($urandom_range(0, 7));
    end else begin
      check_fail($sformatf("unknown restart %s", long_restart));
    end
    run_long(run_cycles - run_cycles / 2);
    end_stage({ppm_layouts[0], " after the restart"});
  end

  expect_status_running();
  reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF);
  expect_idle_counts();

  // Whole run, for the table of the long runs
  inserted = 0;
  deleted = 0;
  for (int c = 0; c < 8; c++) begin
    inserted += inserted_idles[c];
    deleted += deleted_idles[c];
  end
  reg_read(REG_UNDERFLOW, underflow);
  reg_read(REG_INSERT, insert_count);
  reg_read(REG_DELETE, delete_count);
  $display("LONG RUN layout %s ppm %0.1f restart %s us %0.1f blocks %0d lost %0d losses %0d underflow %0d inserted %0d deleted %0d insert_count %0d delete_count %0d",
           ppm_layouts[0], lane_ppm, long_restart, real'(cycle - first_cycle) * core_period / 1000.0,
           delivered_sum(), lost_sum(), loss_event_sum(), underflow[15:0], inserted, deleted, insert_count,
           delete_count);
endtask

// ============================================================================
// Interleaved calendar, then a one-slot client
// ============================================================================

task automatic test_worst_calendar();
  start_traffic("worst calendar");
  core_cycles(3000);

  // Client 7 keeps TS 7 and slot 7 only
  for (int s = 0; s < 80; s++) begin
    if (cfg_cal[s] == 7 && s != 7)
      cfg_cal[s] = -1;
    if (cfg_ts[s] == 7 && s != 7)
      cfg_ts[s] = -1;
  end
  update_client_mask();
  set_thresholds(4, 6);

  take_snapshot();
  set_disturbed(8'h80);
  set_garbage(8'h80);
  program_all();
  wait_restart(8'h80, restart_snapshot, 8 * FRAME_CYCLES, "one-slot client");
  core_cycles(4000);

  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);
endtask

// ============================================================================
// Calendar switch with changed owners
// ============================================================================

// Lane words that the deskew RAM can hold unread, with the elastic buffer
// and the write pipeline, so the design has read a row 0 once the slowest
// lane has sent this many words past it
localparam int DESKEW_READ_WORDS = 160;

function automatic longint slowest_lane_row();
  longint least;

  least = lane_row[0];
  for (int i = 1; i < 8; i++)
    if (lane_row[i] < least)
      least = lane_row[i];
  return least;
endfunction

// Every client keeps its TS count on another TS set
function automatic void deal_new_ts();
  int          owners [$];
  int          map    [80];
  int          pick;
  int          swap;
  bit [7:0]    kept;

  do begin
    owners.delete();
    for (int t = 0; t < 80; t++)
      if (cfg_ts[t] >= 0)
        owners.push_back(cfg_ts[t]);
    for (int i = owners.size() - 1; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = owners[i];
      owners[i] = owners[pick];
      owners[pick] = swap;
    end
    pick = 0;
    for (int t = 0; t < 80; t++) begin
      map[t] = cfg_ts[t];
      if (cfg_ts[t] >= 0) begin
        map[t] = owners[pick];
        pick++;
      end
    end

    kept = client_mask;
    for (int t = 0; t < 80; t++)
      if (cfg_ts[t] >= 0 && map[t] != cfg_ts[t]) begin
        kept[cfg_ts[t]] = 1'b0;
        kept[map[t]] = 1'b0;
      end
  end while (kept != 8'h00);

  for (int t = 0; t < 80; t++)
    cfg_ts[t] = map[t];
endfunction

// The line is told to change the map just after it has made a row 0, so it
// changes at the next frame. The apply goes out once the design has read
// that row 0 and before the slowest lane sends the next one, so the design
// also starts the next frame on the new map. The restarted clients must
// start on one of the first rows of that frame.
task automatic apply_with_line(input bit [7:0] restarted, input bit with_switch = 1'b0);
  longint frame;

  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), map_word(cfg_ts, w));

  frame = rows_made / ROWS + 1;
  while (rows_made <= frame * ROWS)
    @(posedge core_clk);
  line_follow_map();
  while (slowest_lane_row() < frame * ROWS + DESKEW_READ_WORDS)
    @(posedge core_clk);
  apply_config(with_switch, 1'b1);
  if (slowest_lane_row() >= (frame + 1) * ROWS)
    check_fail($sformatf("apply of the new TS map ended after the slowest lane began frame %0d", frame + 1));

  while (rows_made <= (frame + 1) * ROWS)
    @(posedge core_clk);
  for (int c = 0; c < 8; c++)
    start_check[c] = restarted[c];
endtask

task automatic test_cal_switch();
  bit [7:0] changed;
  int       moved;
  int       group;
  int       position;
  int       first;
  int       returned;

  start_traffic("calendar switch");
  core_cycles(2000);

  // Clients 2 and 3 take the same groups 8 to 15 in a new order, client 5
  // gives two slots and TSs to 6
  for (int s = 40; s < 80; s++) begin
    group = s / 5;
    position = s % 5;
    if (position < 2 || (position == 4 && group % 2 == 0))
      cfg_cal[s] = 2;
    else
      cfg_cal[s] = 3;
  end
  moved = 0;
  for (int s = 0; s < 80 && moved < 2; s++) begin
    if (cfg_cal[s] == 5) begin
      cfg_cal[s] = 6;
      moved++;
    end
  end
  moved = 0;
  for (int t = 0; t < 80 && moved < 2; t++) begin
    if (cfg_ts[t] == 5) begin
      cfg_ts[t] = 6;
      moved++;
    end
  end
  update_client_mask();
  set_thresholds(4, 6);

  changed = 8'b0110_1100;
  take_snapshot();
  set_disturbed(changed);
  set_garbage(8'b0110_0000);
  program_all();
  wait_restart(changed, restart_snapshot, 8 * FRAME_CYCLES, "calendar switch");
  core_cycles(3000);

  for (int c = 0; c < 8; c++)
    if (!changed[c] && restarts[c] != restart_snapshot[c])
      check_fail($sformatf("unchanged client %0d stopped", c));

  // Both clients restart on the first row after the switch and start in the
  // same visit of group 8, so their slots carry the last error block together
  $display("%t clients 2 and 3 carried their last error blocks in cycles %0d and %0d", $realtime,
           error_cycle[2], error_cycle[3]);
  if (error_cycle[2] != error_cycle[3])
    check_fail($sformatf("clients 2 and 3 restarted %0d cycles apart", error_cycle[3] - error_cycle[2]));

  // Every client's TSs dealt out anew, in step with the line
  deal_new_ts();
  take_snapshot();
  set_disturbed(client_mask);
  apply_with_line(client_mask);
  wait_restart(client_mask, restart_snapshot, 4 * FRAME_CYCLES, "new TS map");
  core_cycles(500);
  for (int c = 0; c < 8; c++)
    if (start_check[c])
      check_fail($sformatf("client %0d did not start after the new TS map", c));

  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);

  requests_that_meet();
  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);

  // Two clients of 8 slots or more removed and given back in turn
  first = $urandom_range(0, 7);
  returned = 0;
  for (int n = 0; n < 8 && returned < 2; n++) begin
    if (client_slots[(first + n) % 8] >= 8) begin
      return_client((first + n) % 8);
      returned++;
    end
  end
  expect_status_running();
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);

  requests_behind_transfer();
  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF);
endtask

// ============================================================================
// CTRL requests that meet
// ============================================================================

localparam int SWITCH_GAPS    = 5;
localparam int APPLY_GAPS     = 3;

// Core cycles watched after CTRL clears, long enough for a second switch
localparam int REQUEST_SETTLE = 400;

// The switch bit must read 1 until flexe_cal_sel has changed. A switch
// behind an apply must not take effect while the apply bit still reads 1,
// and an apply behind a switch must not end before the switch.
task automatic wait_requests(input longint changes_before, input string what, input bit switch_first = 1'b0);
  logic [31:0] value;
  int          polls;
  bit          early;
  bit          ahead;

  polls = 0;
  early = 1'b0;
  ahead = 1'b0;
  do begin
    reg_read(REG_CTRL, value);
    polls++;
    if (!value[1] && cal_sel_changes == changes_before && !early) begin
      check_fail($sformatf("%s: CTRL reads %h before the switch", what, value));
      early = 1'b1;
    end
    if (!switch_first && value[2] && cal_sel_changes != changes_before && !ahead) begin
      check_fail($sformatf("%s: switch done while CTRL reads %h", what, value));
      ahead = 1'b1;
    end
    if (switch_first && !value[2] && cal_sel_changes == changes_before && !ahead) begin
      check_fail($sformatf("%s: apply done before the switch, CTRL reads %h", what, value));
      ahead = 1'b1;
    end
  end while ((value & (CTRL_APPLY | CTRL_SWITCH)) != 0 && polls < 1000);
  if ((value & (CTRL_APPLY | CTRL_SWITCH)) != 0)
    check_fail($sformatf("%s: CTRL still reads %h", what, value));
  core_cycles(REQUEST_SETTLE);
endtask

task automatic expect_one_switch(input int active, input longint changes_before, input string what);
  logic [31:0] status;

  if (cal_sel_changes != changes_before + 1)
    check_fail($sformatf("%s: flexe_cal_sel changed %0d times, expected once", what,
                         cal_sel_changes - changes_before));
  reg_read(REG_STATUS, status);
  if (int'(status[24]) == active || status[27])
    check_fail($sformatf("%s: STATUS reads %h after a switch from calendar %s", what, status,
                         active ? "B" : "A"));
endtask

// Both calendars given the same map, so a switch leaves the clients running
task automatic copy_active_calendar();
  write_inactive_calendar(cfg_cal);
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
  wait_ctrl_clear(CTRL_APPLY, "apply of the copied calendar");
  reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF);
  for (int s = 0; s < 80; s++) begin
    cal_core[0][s] = cfg_cal[s];
    cal_core[1][s] = cfg_cal[s];
  end
endtask

task automatic requests_that_meet();
  logic [31:0] status;
  longint      changes;
  int          active;
  string       what;

  copy_active_calendar();

  // Switch requested twice
  for (int gap = 0; gap < SWITCH_GAPS; gap++) begin
    what = $sformatf("switch twice, %0d idle cycles", gap);
    reg_read(REG_STATUS, status);
    active = int'(status[24]);
    changes = cal_sel_changes;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_SWITCH);
    reg_write_after(gap, REG_CTRL, CTRL_ENABLE | CTRL_SWITCH);
    wait_requests(changes, what);
    expect_one_switch(active, changes, what);
  end

  // Apply, apply with switch, apply
  for (int first = 0; first < APPLY_GAPS; first++) begin
    for (int second = 0; second < APPLY_GAPS; second++) begin
      what = $sformatf("apply, apply and switch, apply, %0d and %0d idle cycles", first, second);
      reg_read(REG_STATUS, status);
      active = int'(status[24]);
      changes = cal_sel_changes;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      reg_write_after(first, REG_CTRL, CTRL_ENABLE | CTRL_APPLY | CTRL_SWITCH);
      reg_write_after(second, REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      wait_requests(changes, what);
      expect_one_switch(active, changes, what);
    end
  end
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
endtask

// CTRL.enable cleared and, in the next two writes, set again with an apply
// and a switch in either order. Both requests are then pending behind the
// transfer that carries the cleared enable, and must be taken in the order
// written. Every client is flushed while the core sees the enable at 0.
task automatic requests_behind_transfer();
  logic [31:0] status;
  logic [31:0] first;
  logic [31:0] second;
  longint      changes;
  int          active;
  string       what;

  copy_active_calendar();
  take_snapshot();
  set_disturbed(client_mask);

  for (int order = 0; order < 2; order++) begin
    first = (order == 0) ? CTRL_APPLY : CTRL_SWITCH;
    second = (order == 0) ? CTRL_SWITCH : CTRL_APPLY;
    what = (order == 0) ? "apply, then switch, behind an enable transfer" :
                          "switch, then apply, behind an enable transfer";
    reg_read(REG_STATUS, status);
    active = int'(status[24]);
    changes = cal_sel_changes;
    reg_write(REG_CTRL, 32'h0);
    reg_write_after(0, REG_CTRL, CTRL_ENABLE | first);
    reg_write_after(0, REG_CTRL, CTRL_ENABLE | second);
    wait_requests(changes, what, order == 1);
    expect_one_switch(active, changes, what);
  end

  wait_restart(client_mask, restart_snapshot, 8 * FRAME_CYCLES, "enable set again with the requests");
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h80);
endtask

// ============================================================================
// Inserted idles of one client at a time
// ============================================================================

localparam int INSERT_SWITCHES = 24;

// Slots of every client but the one given, dealt out again at random, so
// that each of those clients gets another slot set of the same size
function automatic void deal_other_slots(int keep, ref int map [80]);
  int          slots  [$];
  int          owners [$];
  int          pick;
  int          swap;
  bit [7:0]    moved;

  do begin
    slots.delete();
    owners.delete();
    for (int s = 0; s < 80; s++) begin
      map[s] = cfg_cal[s];
      if (cfg_cal[s] >= 0 && cfg_cal[s] != keep) begin
        slots.push_back(s);
        owners.push_back(cfg_cal[s]);
      end
    end
    for (int i = owners.size() - 1; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = owners[i];
      owners[i] = owners[pick];
      owners[pick] = swap;
    end
    foreach (slots[i])
      map[slots[i]] = owners[i];

    moved = 8'h00;
    for (int s = 0; s < 80; s++)
      if (cfg_cal[s] != map[s]) begin
        moved[cfg_cal[s]] = 1'b1;
        moved[map[s]] = 1'b1;
      end
  end while (moved != (client_mask & ~(8'd1 << keep)));
endfunction

// Client c alone has an insert threshold, above its delete threshold, so it
// keeps inserting idles while its fill stays level. Calendar switches move
// the slots of all other clients meanwhile, and each flush of theirs meets
// the idles of c in the write pool now and then.
task automatic test_idle_insert();
  int          other_cal [80];
  logic [31:0] status;
  logic [31:0] count_before;
  logic [31:0] count_after;
  longint      seen_before [8];
  longint      first_cycle;
  longint      count_cycle;
  longint      last_cycle;
  bit [7:0]    others;
  int          active;

  start_traffic("idle insert");

  for (int c = 0; c < 8; c++) begin
    if (!client_mask[c])
      continue;
    others = client_mask & ~(8'd1 << c);

    // Thresholds and the other calendar
    for (int k = 0; k < 8; k++) begin
      cfg_insert[k] = 0;
      cfg_delete[k] = 3 * client_slots[k];
    end
    cfg_insert[c] = 3 * client_slots[c];
    cfg_delete[c] = 2 * client_slots[c];
    for (int k = 0; k < 8; k++)
      reg_write(REG_THRESH + 12'(4 * k), {7'b0, 9'(cfg_delete[k]), 7'b0, 9'(cfg_insert[k])});
    deal_other_slots(c, other_cal);
    reg_read(REG_STATUS, status);
    active = int'(status[24]);
    write_calendar(active, other_cal);
    for (int s = 0; s < 80; s++)
      cal_core[1 - active][s] = other_cal[s];
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    wait_ctrl_clear(CTRL_APPLY, "apply");

    // Switches to and fro, ending on the calendar of the run
    set_disturbed(others);
    core_cycles(100);
    first_cycle = cycle;
    reg_read(REG_INSERT, count_before);
    count_cycle = cycle;
    for (int k = 0; k < 8; k++)
      seen_before[k] = inserted_idles[k];
    for (int n = 0; n < INSERT_SWITCHES; n++) begin
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_SWITCH);
      wait_ctrl_clear(CTRL_SWITCH, "switch");
      core_cycles($urandom_range(0, 23));
    end
    last_cycle = cycle;
    reg_read(REG_INSERT, count_after);
    check_idle_count($sformatf("client %0d inserting", c), 1'b1, count_before, count_after, count_cycle, last_cycle,
                     cycle - first_cycle);

    $display("%t client %0d inserted %0d idles over %0d switches", $realtime, c, count_after - count_before,
             INSERT_SWITCHES);
    if (count_after == count_before)
      check_fail($sformatf("client %0d below its insert threshold had no idle inserted", c));
    for (int k = 0; k < 8; k++)
      if (k != c && inserted_idles[k] != seen_before[k])
        check_fail($sformatf("client %0d got an inserted idle at an insert threshold of 0", k));
  end

  // All clients back in service
  wait_running(client_mask, 8 * FRAME_CYCLES, "idle insert");
  set_strict(client_mask);
  core_cycles(1500);

  expect_status_running();
  expect_clean_counters();
  expect_delivery(200);
endtask

// ============================================================================
// Core clock stalls
// ============================================================================

// The lanes write on while core_clk is held, so each elastic buffer holds up
// to 21 words, the stalled ones on top of the four at most that wait in it.
// Holding the lanes for as long afterwards takes the added rows out of the
// deskew RAMs again. At 0 ppm only the backlog flag would drain them, and a
// long flag at full load deletes idles until the small clients run empty.
// Stalls start 101 words apart, 5 more than two laps of the 48 pointer codes,
// so twelve of them stop the read pointer within five codes of any position.
localparam int STALL_WORDS   = 17;
localparam int STALL_DRAIN   = 8;
localparam int STALL_SPACING = 101;

task automatic stall_core_clock(input int stalls);
  for (int n = 0; n < stalls; n++) begin
    @(posedge lane_rxclk[0]);
    #0.05;
    core_clock_held = 1'b1;
    repeat (STALL_WORDS)
      @(posedge lane_rxclk[0]);
    #0.05;
    core_clock_held = 1'b0;

    repeat (STALL_DRAIN)
      @(posedge lane_rxclk[0]);
    #0.05;
    lane_clocks_held = 1'b1;
    #(STALL_WORDS * lane_period);
    lane_clocks_held = 1'b0;

    repeat (STALL_SPACING - STALL_WORDS - STALL_DRAIN - 1)
      @(posedge lane_rxclk[0]);
  end
endtask

// ============================================================================
// Core reset alone
// ============================================================================

// Calendar B is active after the bring-up. A short core reset must keep it
// on flexe_cal_sel from the first valid cycle and in STATUS throughout.
task automatic core_reset_calendar_b();
  logic [31:0] status;
  realtime     reset_time;
  int          rises;
  longint      changes;
  int          reads;
  int          wrong_reads;
  bit          done;

  reg_read(REG_STATUS, status);
  if (!status[24])
    check_fail("calendar B is not active before the core reset");

  rises = valid_rises;
  changes = cal_sel_changes;
  take_snapshot();
  set_disturbed(client_mask);
  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  reset_time = $realtime;

  // STATUS polled from the assertion until the clients run again
  done = 1'b0;
  reads = 0;
  wrong_reads = 0;
  fork
    begin
      #(50.0);
      core_release_req = 1'b1;
      wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "core reset with calendar B");
      done = 1'b1;
    end
    while (!done) begin
      reg_read(REG_STATUS, status);
      reads++;
      if (!status[24]) begin
        if (wrong_reads == 0)
          check_fail($sformatf("STATUS reads %h, calendar A active, %0.1f ns after the core reset", status,
                               $realtime - reset_time));
        wrong_reads++;
      end
    end
  join
  $display("%t STATUS[24] read 0 in %0d of %0d reads", $realtime, wrong_reads, reads);

  if (valid_rises != rises + 1)
    check_fail($sformatf("flexe_valid rose %0d times after the core reset", valid_rises - rises));
  else if (!valid_rise_sel)
    check_fail("flexe_cal_sel is 0 in the cycle flexe_valid rises, with calendar B active");
  if (cal_sel_changes != changes)
    check_fail($sformatf("flexe_cal_sel changed %0d times after the core reset with no switch requested",
                         cal_sel_changes - changes));
endtask

// Wait states allowed for a map write behind an apply check, the longest hold
localparam int  APPLY_HOLD_WAITS = 13;
localparam real APPLY_RESET_NS   = 600.0;

// A switch request leaves for the core 14 hclk cycles after its write and is
// done 169 to 184 ns after it, so a reset 40 ns after the write catches it
localparam real SWITCH_CATCH_NS  = 40.0;

task automatic reg_write_waits(input logic [11:0] address, input logic [31:0] value, output int waits);
  bit error;

  ahb_address(1'b1, address, 3'd2);
  ahb_hwdata = value;
  waits = 0;
  #(AHB_JUDGE);
  while (!ahb_hreadyout) begin
    waits++;
    @(negedge hclk);
    #(AHB_JUDGE);
  end
  error = ahb_hresp;
  @(posedge hclk);
  @(negedge hclk);
  ahb_data_phase = 1'b0;
  if (error)
    check_fail($sformatf("write of %h to %h got ERROR", value, address));
endtask

// An apply and a TSMAP write early in a long core reset. The write must
// complete once the check is done, and the apply waits for the reset's end.
task automatic core_reset_apply();
  logic [31:0] value;
  realtime     reset_time;
  realtime     write_start;
  realtime     release_time;
  int          waits;
  bit          released;

  take_snapshot();
  set_disturbed(client_mask);
  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  reset_time = $realtime;
  released = 1'b0;

  // The release runs in its own thread, so a write held until the end of the
  // reset cannot stop the reset from ending
  fork
    begin
      #(APPLY_RESET_NS);
      core_release_req = 1'b1;
      @(posedge core_clk);
      release_time = $realtime;
      released = 1'b1;
    end
    begin
      #(20.0);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      write_start = $realtime;
      reg_write_waits(REG_TSMAP, map_word(cfg_ts, 0), waits);
      $display("%t TSMAP_0 write behind the apply got %0d wait states, %0.1f ns into the core reset", $realtime,
               waits, write_start - reset_time);
      if (waits > APPLY_HOLD_WAITS)
        check_fail($sformatf("TSMAP_0 write behind an apply in core reset got %0d wait states, limit %0d",
                             waits, APPLY_HOLD_WAITS));
      if (!released) begin
        reg_read(REG_CTRL, value);
        if (!released && value != (CTRL_ENABLE | CTRL_APPLY))
          check_fail($sformatf("CTRL reads %h in core reset, expected the apply pending", value));
      end
    end
  join

  wait_ctrl_clear(CTRL_APPLY, "apply requested in core reset");
  $display("%t apply done %0.1f ns after the core reset ended", $realtime, $realtime - release_time);
  reg_expect(REG_STATUS, 32'h0, 32'h0800_0000);
  reg_expect(REG_TSMAP, map_word(cfg_ts, 0), 32'hFFFF_FFFF);

  wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "apply in core reset");
endtask

// A core reset that catches the transfer of a CTRL write, then an apply and
// a map write early in the reset. The map write waits only for the check,
// and the apply stays pending until its transfer after the reset.
task automatic core_reset_caught(input bit with_switch);
  logic [31:0] first_write;
  logic [31:0] pending;
  logic [31:0] value;
  logic [31:0] status;
  realtime     reset_time;
  realtime     release_time;
  int          waits;
  int          wrong_reads;
  int          reads;
  bit          released;
  string       what;

  first_write = with_switch ? (CTRL_ENABLE | CTRL_SWITCH) : 32'h0;
  pending = first_write | CTRL_APPLY;
  what = $sformatf("CTRL = %0h caught by a core reset", first_write);

  take_snapshot();
  set_disturbed(client_mask);
  reg_write(REG_CTRL, first_write);
  if (with_switch)
    #(SWITCH_CATCH_NS);
  core_rst_n = 1'b0;
  reset_time = $realtime;
  released = 1'b0;
  reads = 0;
  wrong_reads = 0;

  fork
    begin
      #(APPLY_RESET_NS);
      core_release_req = 1'b1;
      @(posedge core_clk);
      release_time = $realtime;
      released = 1'b1;
    end
    begin
      #(20.0);
      reg_write(REG_CTRL, pending & ~CTRL_SWITCH);
      reg_write_waits(REG_TSMAP, map_word(cfg_ts, 0), waits);
      $display("%t %s: TSMAP_0 write behind the apply got %0d wait states", $realtime, what, waits);
      if (waits > APPLY_HOLD_WAITS)
        check_fail($sformatf("%s: TSMAP_0 write behind an apply in the reset got %0d wait states, limit %0d", what,
                             waits, APPLY_HOLD_WAITS));
      while (!released) begin
        reg_read(REG_CTRL, value);
        reads++;
        if (!released && value != pending) begin
          if (wrong_reads == 0)
            check_fail($sformatf("%s: CTRL reads %h %0.1f ns into the reset, expected %h", what, value,
                                 $realtime - reset_time, pending));
          wrong_reads++;
        end
      end
    end
  join

  wait_ctrl_clear(CTRL_APPLY | CTRL_SWITCH, what);
  $display("%t %s: CTRL clear %0.1f ns after the reset, %0d of %0d reads in the reset wrong", $realtime, what,
           $realtime - release_time, wrong_reads, reads);
  reg_read(REG_STATUS, status);
  if (status[27])
    check_fail($sformatf("%s: cfg_error set, STATUS reads %h", what, status));
  if (flexe_valid && flexe_cal_sel != status[24])
    check_fail($sformatf("%s: flexe_cal_sel is %0d, STATUS[24] %0d", what, flexe_cal_sel, status[24]));
endtask

// Thresholds carried only by an apply whose transfer waits through a core
// reset. Client c then keeps inserting idles under an insert value above its
// delete value.
task automatic core_reset_caught_thresholds();
  logic [31:0] count_before;
  logic [31:0] count_after;
  longint      seen_before;
  int          client;

  client = -1;
  for (int c = 7; c >= 0; c--)
    if (client_mask[c] && client_slots[c] >= 3)
      client = c;
  reg_write(REG_THRESH + 12'(4 * client),
            {7'b0, 9'(2 * client_slots[client]), 7'b0, 9'(3 * client_slots[client])});

  core_reset_caught(1'b0);
  reg_write(REG_CTRL, CTRL_ENABLE);
  wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "enable after the caught transfer");

  reg_read(REG_INSERT, count_before);
  seen_before = inserted_idles[client];
  core_cycles(2 * FRAME_CYCLES);
  reg_read(REG_INSERT, count_after);
  $display("%t client %0d inserted %0d idles after the core reset, INSERT_COUNT +%0d", $realtime, client,
           inserted_idles[client] - seen_before, count_after - count_before);
  if (count_after == count_before || inserted_idles[client] == seen_before)
    check_fail($sformatf("client %0d had no idle inserted after an apply of new thresholds in core reset", client));

  // Planned thresholds again
  reg_write(REG_THRESH + 12'(4 * client), {7'b0, 9'(cfg_delete[client]), 7'b0, 9'(cfg_insert[client])});
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
  wait_ctrl_clear(CTRL_APPLY, "planned thresholds");
endtask

task automatic test_reset_core();
  start_traffic("core reset");
  core_cycles(2000);

  // Core clock stalls, then the reset
  stall_core_clock(12);
  core_cycles(FRAME_CYCLES + 300);
  expect_status_running();
  expect_clean_counters();

  take_snapshot();
  set_disturbed(client_mask);
  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  core_cycles(24);

  // Release with a calendar start in the first cycle after it
  core_release_req = 1'b1;
  wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "core reset");
  core_cycles(2000);

  expect_status_running();
  expect_delivery(200);

  core_reset_calendar_b();
  core_cycles(500);
  core_reset_apply();
  core_cycles(1000);

  expect_status_running();
  reg_expect(REG_STATUS, 32'h0100_0000, 32'h0900_0000);
  expect_delivery(200);

  // Transfers caught by a core reset
  core_reset_caught_thresholds();
  core_cycles(500);
  core_reset_caught(1'b1);
  wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "switch caught by a core reset");
  core_cycles(500);
  expect_status_running();
  expect_delivery(200);

  // Calendar starts moved off their phase
  reg_write(REG_IRQ_STATUS, 32'hFF);
  realign_calendar(1);
  realign_calendar(15);
  realign_calendar($urandom_range(2, 14));
  core_cycles(500);
  expect_status_running();
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h27);
endtask

// ============================================================================
// Lane resets alone
// ============================================================================

task automatic reset_lane_alone(input int lane);
  realtime     fall_time;
  realtime     release_time;
  realtime     status_due;
  realtime     lock_time;
  logic [31:0] status;
  logic [31:0] irq;

  take_snapshot();
  set_disturbed(client_mask);
  reg_write(REG_IRQ_STATUS, 32'hFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);

  // Assert about 40 words before a marker and release two edges before it,
  // so the marker is the first word taken when the synchronizer lets go.
  // The fall lands at a random phase of core_clk. A zero-delay simulation
  // has no setup window, so the output must follow LANE_RESET_LATENCY at
  // every phase.
  do
    @(posedge lane_rxclk[lane]);
  while (lane_row[lane] % ROWS != ROWS - 40);
  @(posedge core_clk);
  #(core_period * 0.01 * $urandom_range(1, 99));
  lane_rst_n[lane] = 1'b0;
  fall_time = $realtime;
  lane_fall_cycle = cycle;
  lane_fall_index = lane;
  do begin
    @(posedge lane_rxclk[lane]);
    #0.1;
  end while (lane_row[lane] % ROWS != ROWS - 1);
  lane_rst_n[lane] = 1'b1;
  release_time = $realtime;

  // Lock, alignment and running clients leave STATUS within the status
  // delay of the first error blocks
  status_due = fall_time + LANE_RESET_LATENCY * core_period + STATUS_DELAY * HCLK_PERIOD;
  if (status_due > $realtime)
    #(status_due - $realtime);
  reg_read(REG_STATUS, status);
  if (status[lane] || status[8] || status[23:16] != 8'h00)
    check_fail($sformatf("STATUS %h %0.1f ns after the fall of lane_rst_n[%0d]", status, $realtime - fall_time,
                         lane));

  do
    reg_read(REG_STATUS, status);
  while (!status[lane] && $realtime < release_time + 5.0 * ROWS * lane_period);
  lock_time = $realtime;
  $display("%t lane %0d locked %0.1f ns after release", $realtime, lane, lock_time - release_time);
  if (!status[lane])
    check_fail($sformatf("lane %0d did not lock again", lane));
  else if (lock_time < release_time + 2.0 * ROWS * lane_period)
    check_fail($sformatf("lane %0d locked before its third marker", lane));
  else if (lock_time > release_time + 2.0 * ROWS * lane_period + 300.0)
    check_fail($sformatf("lane %0d missed the marker in the first word after reset", lane));

  // Lane lock, deskew and client lock lost
  reg_read(REG_IRQ_STATUS, irq);
  if (irq[2:0] != 3'b111)
    check_fail($sformatf("IRQ_STATUS reads %h after the reset of lane %0d", irq, lane));

  wait_restart(client_mask, restart_snapshot, 12 * FRAME_CYCLES, "lane reset");
endtask

// Every lane in turn, from a random one
task automatic test_reset_lane();
  int first;

  start_traffic("lane reset");
  core_cycles(2000);

  first = $urandom_range(0, 7);
  for (int k = 0; k < 8; k++)
    reset_lane_alone((first + k) % 8);
  core_cycles(1500);

  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_IRQ_STATUS, 32'h7, 32'h7);
  reg_write(REG_IRQ_STATUS, 32'hFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
endtask

// ============================================================================
// Power-up with CTRL.enable at 0, AHB reset
// ============================================================================

// The release is left to the falling edge at which the caller presents its
// next address phase, so the edge that ends the reset also samples that phase
task automatic ahb_reset_pulse(input int cycles);
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (cycles - 1)
    @(negedge hclk);
  first_cycle_address = 1'b0;
  fork
    begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
  join_none
endtask

// An AHB reset while the core is held in reset, so the core reset catches
// the transfer of the reset values. An apply written next is checked at once
// and stays pending until its transfer after the core reset.
task automatic ahb_reset_in_core_reset();
  logic [31:0] value;
  realtime     reset_time;
  realtime     release_time;
  int          waits;
  bit          released;

  @(posedge core_clk);
  #(core_period * 0.3);
  core_rst_n = 1'b0;
  reset_time = $realtime;
  released = 1'b0;
  #(20.0);
  ahb_reset_pulse(4);
  wait (hresetn);
  release_time = $realtime;

  // The core reset ends in its own thread, so a write held until then cannot
  // keep it from ending. The apply goes 20 ns after the AHB reset, once the
  // core reset has been seen and the transfer of the reset values withdrawn.
  fork
    begin
      #(reset_time + APPLY_RESET_NS - $realtime);
      core_release_req = 1'b1;
      @(posedge core_clk);
      released = 1'b1;
    end
    begin
      #(20.0);
      reg_write(REG_CTRL, CTRL_APPLY);
      reg_write_waits(REG_TSMAP, 32'h0, waits);
      $display("%t TSMAP_0 write behind an apply after an AHB reset in core reset got %0d wait states, %0.1f ns after the AHB reset",
               $realtime, waits, $realtime - release_time);
      if (waits > APPLY_HOLD_WAITS)
        check_fail($sformatf("TSMAP_0 write behind an apply after an AHB reset in core reset got %0d wait states, limit %0d",
                             waits, APPLY_HOLD_WAITS));
      reg_read(REG_CTRL, value);
      if (!released && value != CTRL_APPLY)
        check_fail($sformatf("CTRL reads %h in core reset after an AHB reset and an apply", value));
    end
  join

  wait_ctrl_clear(CTRL_APPLY, "apply after an AHB reset in core reset");
  reg_expect(REG_STATUS, 32'h0, 32'h0800_0000);
endtask

task automatic test_reset_ahb();
  logic [31:0] value;
  bit          error;
  longint      reset_cycle;
  int          reset_cycles;
  realtime     reset_time;
  realtime     release_time;

  // Power-up, bring-up and a frame with CTRL.enable at 0
  expect_power_up_alignment();
  bring_up("power-up");
  core_cycles(1000);
  expect_status_running();
  expect_clean_counters();
  clear_enable();

  // Back to calendar A with the same map, so the reset values need no switch
  apply_config(1'b1, 1'b1);
  core_cycles(500);

  take_snapshot();
  set_disturbed(client_mask);
  reset_cycle = cycle;

  // Reset of 20 to 200 ns in the wait state of a write. The master abandons
  // the write, but the bus keeps following ahb_hreadyout, so a write that the
  // block held over the reset would still complete.
  reset_cycles = $urandom_range(10, 99);
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  fork
    begin
      #0.2;
      hresetn = 1'b0;
      reset_time = $realtime;
      #(AHB_JUDGE - 0.2);
      if (ahb_hreadyout)
        check_fail("write had no wait state, so no data phase was open at the reset");
      repeat (reset_cycles)
        @(negedge hclk);

      // Released early in a core_clk period, the phase at which the first
      // snapshot accepted after the load of the reset values still carries
      // the fall of the client locks
      while ($realtime - core_rise_time > core_period / 2.0)
        @(negedge hclk);
      hresetn = 1'b1;
      release_time = $realtime;
    end
    ahb_data(32'h0000_00A5, value, error);
  join
  reg_read(REG_IRQ_ENABLE, value);
  if (value[7:0] != 8'h00)
    check_fail($sformatf("write abandoned at the reset left IRQ_ENABLE at %h", value[7:0]));
  reg_expect(REG_LANE_ENABLE, 32'hFF, 32'hFF);
  reg_expect(REG_TSMAP, 32'h0, 32'hFFFF_FFFF);

  // The reset values flush every client before its lock falls
  #(release_time + 3000.0 - $realtime);
  reg_read(REG_IRQ_STATUS, value);
  if (value[2])
    check_fail($sformatf("IRQ_STATUS reads %h 3 us after an AHB reset of %0.1f ns in traffic", value,
                         release_time - reset_time));

  // A read and then a write presented in reset. The write's address phase
  // falls on the last edge of the reset and its data phase on the edge that
  // ends it.
  @(negedge hclk);
  hresetn = 1'b0;
  @(posedge hclk);
  fork
    begin
      repeat (5)
        @(negedge hclk);
      hresetn = 1'b1;
    end
    begin
      ahb_transfer(1'b0, REG_THRESH, 32'h0, 3'd2, value, error);
      if (error)
        check_fail("read presented in reset got ERROR");
      ahb_transfer(1'b1, REG_THRESH, 32'h0040_0010, 3'd2, value, error);
      if (error)
        check_fail("write presented in reset got ERROR");
    end
  join
  reg_read(REG_THRESH, value);
  if ((value & 32'h01FF_01FF) != 32'h01FF_0000)
    check_fail($sformatf("write presented in reset left THRESH_0 at %h", value));

  // Write and read in the first cycle after release
  ahb_reset_pulse(4);
  reg_write(REG_IRQ_ENABLE, 32'h5A);
  if (!first_cycle_address)
    check_fail("write was not presented in the first cycle after the reset");
  reg_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF);
  ahb_reset_pulse(4);
  reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  if (!first_cycle_address)
    check_fail("read was not presented in the first cycle after the reset");

  // The core drops the configuration and sends error blocks
  while (cycle < reset_cycle + 400)
    core_cycles(1);
  for (int s = 0; s < 80; s++) begin
    cal_core[0][s] = -1;
    cal_core[1][s] = -1;
  end
  core_cycles(300);
  reg_expect(REG_STATUS, 32'h0, 32'h00FF_0000);
  ahb_reset_in_core_reset();

  // Every client relocks after the bring-up
  bring_up("AHB reset");
  core_cycles(1500);

  expect_status_running();
  expect_delivery(200);
  reg_read(REG_IRQ_STATUS, value);
  if ((value & 32'h03) != 32'h0)
    check_fail($sformatf("IRQ_STATUS reads %h after the AHB reset and the bring-up", value));
endtask

// ============================================================================
// BIP and Cm errors, loss of lane lock
// ============================================================================

// A lane taken out of LANE_ENABLE drops the deskew and every client, but
// its own lock is not reported as lost
task automatic lane_disable_irq();
  int lane;

  lane = $urandom_range(0, 7);
  take_snapshot();
  set_disturbed(client_mask);
  reg_write(REG_IRQ_STATUS, 32'hFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
  reg_write(REG_LANE_ENABLE, 32'hFF & ~(32'h1 << lane));

  #(ROWS * lane_period + STATUS_DELAY * HCLK_PERIOD);
  reg_expect(REG_STATUS, 32'h0, (32'h1 << lane) | 32'h00FF_0100);
  reg_expect(REG_IRQ_STATUS, 32'h06, 32'hFF);

  reg_write(REG_IRQ_STATUS, 32'hFF);
  reg_write(REG_LANE_ENABLE, 32'hFF);
  wait_restart(client_mask, restart_snapshot, 12 * FRAME_CYCLES, "lane enabled again");
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h01);
endtask

// Two LANE_ENABLE writes, the first clearing the bit of one lane and the
// second setting it again. With no idle cycle the second address phase is
// taken in the first write's last data cycle.
task automatic lane_enable_pair(input int lane, input int idle_cycles);
  logic [31:0] unused;
  bit          error;
  realtime     effect;
  real         lead;

  // The first write lands 0.85 to 1.15 ns ahead of a rising edge of the
  // lane's clock, the phase at which the lane's lock drop reaches the core
  // latest after the lane is enabled again
  do begin
    @(negedge hclk);
    effect = $realtime + 1.5 * HCLK_PERIOD;
    lead = lane_phase[lane] + ($floor((effect - lane_phase[lane]) / lane_period) + 1.0) * lane_period - effect;
  end while (lead < 0.85 || lead > 1.15);

  ahb_address_now(1'b1, REG_LANE_ENABLE, 3'd2);
  ahb_hwdata = 32'hFF & ~(32'h1 << lane);
  while (!ahb_hreadyout)
    @(negedge hclk);
  if (ahb_hresp)
    check_fail("LANE_ENABLE write got ERROR");

  if (idle_cycles == 0) begin
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = REG_LANE_ENABLE;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data(32'hFF, unused, error);
    if (error)
      check_fail("LANE_ENABLE write got ERROR");
  end else begin
    @(posedge hclk);
    @(negedge hclk);
    ahb_data_phase = 1'b0;
    reg_write_after(idle_cycles - 1, REG_LANE_ENABLE, 32'hFF);
  end
endtask

// Lanes cleared in LANE_ENABLE and set again 0 to 3 idle cycles later. Each
// toggle stops the clients, but no lane's own lock drop is reported.
task automatic lane_toggle_irq(inout int lane);
  logic [31:0] irq;

  take_snapshot();
  set_disturbed(client_mask);
  for (int idle = 0; idle <= 3; idle++) begin
    lane = (lane + 3) % 8;
    reg_write(REG_IRQ_STATUS, 32'hFF);
    lane_enable_pair(lane, idle);
    #(ROWS * lane_period + STATUS_DELAY * HCLK_PERIOD);
    reg_read(REG_IRQ_STATUS, irq);
    $display("%t lane %0d toggled with %0d idle cycles, IRQ_STATUS %h", $realtime, lane, idle, irq);
    if (irq[0])
      check_fail($sformatf("lane %0d cleared and set in LANE_ENABLE with %0d idle cycles set IRQ_STATUS to %h", lane,
                           idle, irq));
  end
  wait_restart(client_mask, restart_snapshot, 12 * FRAME_CYCLES, "lanes toggled in LANE_ENABLE");
endtask

task automatic test_line_errors();
  int          ts_bad_halves;
  int          ts_bad_range;
  int          lane;
  logic [31:0] status;
  realtime     start_time;

  start_traffic("line errors");
  core_cycles(500);

  ts_bad_halves = -1;
  ts_bad_range = -1;
  for (int t = 0; t < 80; t++) begin
    if (cfg_ts[t] >= 0 && ts_bad_halves < 0)
      ts_bad_halves = t;
    else if (cfg_ts[t] >= 0 && ts_bad_range < 0)
      ts_bad_range = t;
  end

  // Errors in words that carry no client data: one on every lane, then a
  // second one on lane 3, so each lane's count must step by exactly one
  for (int i = 0; i < 8; i++)
    bip_flip_req[i] = 1'b1;
  cm_error_req[ts_bad_halves] = 1;
  cm_error_req[ts_bad_range] = 2;
  core_cycles(FRAME_CYCLES + 200);
  bip_flip_req[3] = 1'b1;

  // The request waits up to a frame for its frame, and the error shows at the
  // next frame's marker
  core_cycles(2 * FRAME_CYCLES + 300);

  for (int i = 0; i < 8; i++) begin
    if (lane_logical[i] == 3)
      reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'd2, 32'hFFFF);
    else
      reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'd1, 32'hFFFF);
  end
  reg_expect(REG_CM_ERR, 32'd2, 32'hFFFF);
  reg_expect(REG_UNDERFLOW, 32'd0, 32'hFFFF);
  reg_expect(REG_IRQ_STATUS, 32'h18, 32'hFF);

  // Interrupt enable, output and clear
  if (ahb_irq)
    check_fail("ahb_irq high with no enable");
  reg_write(REG_IRQ_ENABLE, 32'h10);
  #(HCLK_PERIOD * 2.0);
  if (!ahb_irq)
    check_fail("ahb_irq low with Cm error enabled");
  reg_write(REG_IRQ_STATUS, 32'h10);
  reg_expect(REG_IRQ_STATUS, 32'h08, 32'hFF);
  #(HCLK_PERIOD * 2.0);
  if (ahb_irq)
    check_fail("ahb_irq high after clear");
  reg_write(REG_IRQ_STATUS, 32'h08);
  reg_expect(REG_IRQ_STATUS, 32'h00, 32'hFF);
  reg_write(REG_IRQ_ENABLE, 32'hFF);

  // One to three bad markers in a row keep the lock and the alignment
  lane = $urandom_range(0, 7);
  for (int count = 1; count <= 3; count++) begin
    lane = (lane + 3) % 8;
    send_bad_markers(lane, count);
  end

  lane = $urandom_range(0, 7);
  lane_toggle_irq(lane);

  // Four bad markers lose the lock of the lane toggled last
  reg_write(REG_IRQ_STATUS, 32'hFF);
  take_snapshot();
  set_disturbed(client_mask);
  fas_bad[lane_logical[lane]] = 4;
  start_time = $realtime;
  do
    reg_read(REG_STATUS, status);
  while (status[lane] && $realtime < start_time + 6.0 * ROWS * lane_period);
  if (status[lane])
    check_fail($sformatf("lane %0d kept lock through four bad markers", lane));
  if (!ahb_irq)
    check_fail("ahb_irq low after loss of lock");

  wait_restart(client_mask, restart_snapshot, 14 * FRAME_CYCLES, "loss of lock");
  reg_read(REG_IRQ_STATUS, status);
  if (!status[0])
    check_fail($sformatf("lane %0d lost lock after its LANE_ENABLE toggle, IRQ_STATUS reads %h", lane, status));
  core_cycles(1000);

  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_IRQ_STATUS, 32'h07, 32'hE7);

  lane_disable_irq();
  core_cycles(1000);
  expect_status_running();
  expect_delivery(200);
endtask

// ============================================================================
// Core and lane clocks stopped
// ============================================================================

// Words that each lane sends while core_clk is stopped, enough to fill every
// elastic buffer and drop the rest
localparam int OVERFLOW_WORDS = 40;

// Single core_clk edges after the stop, each followed by a hold. The read
// side sees the full write pointer from the third edge on, so the last two
// edges read one entry each and every buffer is held full at two
// neighbouring read pointer positions.
localparam int STEP_EDGES     = 4;
localparam int STEP_WORDS     = 8;

task automatic test_clock_stop();
  logic [31:0] status;
  logic [31:0] irq;
  realtime     resume_time;
  longint      garbage_start;
  longint      garbage_total;

  start_traffic("clock stop");
  core_cycles(1000);
  reg_write(REG_IRQ_STATUS, 32'hFF);

  // Every elastic buffer overflows. The rows read until the deskew realigns
  // may carry wrong words, so any client may stop on garbage.
  take_snapshot();
  set_disturbed(client_mask);
  set_garbage(client_mask);
  garbage_start = 0;
  for (int c = 0; c < 8; c++)
    garbage_start += garbage_seen[c];
  @(posedge lane_rxclk[0]);
  #0.05;

  // The overflow is the purpose of this step, so the design's assertions
  // are held off until the buffers' write sides have seen the reads
  $assertoff(0, dut);
  core_clock_held = 1'b1;
  repeat (OVERFLOW_WORDS)
    @(posedge lane_rxclk[0]);
  #0.05;
  repeat (STEP_EDGES) begin
    core_clock_held = 1'b0;
    @(posedge core_clk);
    #0.05;
    core_clock_held = 1'b1;
    repeat (STEP_WORDS)
      @(posedge lane_rxclk[0]);
    #0.05;
  end
  core_clock_held = 1'b0;
  resume_time = $realtime;
  repeat (8)
    @(posedge lane_rxclk[0]);
  $asserton(0, dut);

  // Lanes keep lock, the deskew is lost within a frame
  do begin
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq);
    if (status[7:0] != 8'hFF)
      check_fail($sformatf("lanes %b lost lock after the buffer overflow", ~status[7:0]));
  end while (!irq[1] && $realtime < resume_time + (ROWS * lane_period) + STATUS_DELAY * HCLK_PERIOD);
  if (!irq[1])
    check_fail("deskew kept its alignment for a frame after the buffer overflow");

  wait_restart(client_mask, restart_snapshot, 10 * FRAME_CYCLES, "buffer overflow");
  core_cycles(1500);
  garbage_total = 0;
  for (int c = 0; c < 8; c++)
    garbage_total += garbage_seen[c];
  $display("%t %0d unexpected blocks before the clients restarted after the buffer overflow", $realtime,
           garbage_total - garbage_start);
  expect_status_running();
  expect_delivery(200);
  reg_expect(REG_IRQ_STATUS, 32'h02, 32'h43);

  // Lane resets begun and ended with every lane clock stopped. The lanes
  // keep the state they had until their clocks return.
  reg_write(REG_IRQ_STATUS, 32'hFF);
  take_snapshot();
  set_disturbed(client_mask);
  lane_clock_held = 8'hFF;
  core_cycles(64);
  lane_rst_n = 8'h00;
  core_cycles(16);
  lane_rst_n = 8'hFF;
  core_cycles(16);
  #(STATUS_DELAY * HCLK_PERIOD);
  reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_01FF);
  reg_expect(REG_IRQ_STATUS, 32'h03, 32'h03);
  reg_write(REG_IRQ_STATUS, 32'hFF);

  // The first edge of each lane clock takes the reset
  for (int i = 0; i < 8; i++) begin
    lane_clock_held[i] = 1'b0;
    @(posedge lane_rxclk[i]);
    #0.05;
    lane_clock_held[i] = 1'b1;
  end
  core_cycles(16);
  #(STATUS_DELAY * HCLK_PERIOD);
  reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_01FF);
  reg_expect(REG_IRQ_STATUS, 32'h01, 32'h01);

  lane_clock_held = 8'h00;
  wait_restart(client_mask, restart_snapshot, 12 * FRAME_CYCLES, "lane clock stop");
  core_cycles(1500);
  expect_status_running();
  expect_delivery(200);
endtask

// ============================================================================
// Register access
// ============================================================================

task automatic test_registers();
  logic [31:0] value;
  logic [31:0] pattern;
  bit          error;
  logic [11:0] undefined [9];

  release_resets();

  // Reset values
  reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_STATUS, 32'h0, 32'h097F_01FF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_LANE_ENABLE, 32'hFF, 32'hFFFF_FFFF);
  for (int c = 0; c < 8; c++)
    reg_expect(REG_THRESH + 12'(4 * c), 32'h01FF_0000, 32'hFFFF_FFFF);
  for (int i = 0; i < 8; i++)
    reg_expect(REG_BIP_COUNT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_UNDERFLOW, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_INSERT, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_DELETE, 32'h0, 32'hFFFF_FFFF);
  for (int w = 0; w < 10; w++) begin
    reg_expect(REG_TSMAP + 12'(4 * w), 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_CALA + 12'(4 * w), 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_CALB + 12'(4 * w), 32'h0, 32'hFFFF_FFFF);
  end

  // Undefined addresses
  undefined = '{12'h018, 12'h01C, 12'h070, 12'h0FC, 12'h128, 12'h228, 12'h328, 12'h400, 12'hFFC};
  foreach (undefined[i]) begin
    reg_write(undefined[i], 32'hFFFF_FFFF);
    reg_expect(undefined[i], 32'h0, 32'hFFFF_FFFF);
  end

  // Read and write
  reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'hFFFF_FFFF);
  reg_write(REG_IRQ_ENABLE, 32'h0000_0055);
  reg_expect(REG_IRQ_ENABLE, 32'h55, 32'hFFFF_FFFF);
  reg_write(REG_LANE_ENABLE, 32'hFFFF_FF5A);
  reg_expect(REG_LANE_ENABLE, 32'h5A, 32'hFFFF_FFFF);
  reg_write(REG_LANE_ENABLE, 32'hFF);
  reg_write(REG_CTRL, CTRL_ENABLE);
  reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF);
  reg_write(REG_CTRL, 32'h0);
  reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
  for (int c = 0; c < 8; c++) begin
    reg_write(REG_THRESH + 12'(4 * c), 32'hFFFF_FFFF);
    reg_expect(REG_THRESH + 12'(4 * c), 32'h01FF_01FF, 32'hFFFF_FFFF);
    pattern = {7'h0, 9'(37 * c + 5), 7'h0, 9'(53 * c + 11)};
    reg_write(REG_THRESH + 12'(4 * c), pattern | 32'hFE00_FE00);
    reg_expect(REG_THRESH + 12'(4 * c), pattern, 32'hFFFF_FFFF);
  end
  for (int w = 0; w < 10; w++) begin
    pattern = $urandom;
    reg_write(REG_TSMAP + 12'(4 * w), pattern);
    reg_expect(REG_TSMAP + 12'(4 * w), pattern, 32'hFFFF_FFFF);
    pattern = $urandom;
    reg_write(REG_CALB + 12'(4 * w), pattern);
    reg_expect(REG_CALB + 12'(4 * w), pattern, 32'hFFFF_FFFF);
  end

  // Read-only registers ignore writes
  reg_write(REG_ID, 32'h0);
  reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  reg_expect(REG_STATUS, 32'h0, 32'h0900_0000);
  reg_write(REG_CM_ERR, 32'hFFFF);
  reg_expect(REG_CM_ERR, 32'h0, 32'hFFFF_FFFF);
  reg_write(REG_INSERT, 32'hFFFF);
  reg_expect(REG_INSERT, 32'h0, 32'hFFFF_FFFF);

  // Active calendar and transfer size
  ahb_transfer(1'b1, REG_CALA + 12'h8, 32'h1234_5678, 3'd2, value, error);
  if (!error)
    check_fail("write to the active calendar got OKAY");
  reg_expect(REG_CALA + 12'h8, 32'h0, 32'hFFFF_FFFF);
  reg_write(REG_IRQ_ENABLE, 32'h0);
  for (int size = 0; size < 8; size++) begin
    if (size == 2)
      continue;
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'hFF, 3'(size), value, error);
    if (!error)
      check_fail($sformatf("write with hsize %0d got OKAY", size));
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'(size), value, error);
    if (!error)
      check_fail($sformatf("read with hsize %0d got OKAY", size));
  end
  reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);

  // Rejected apply: the active calendar A has no slot for client 0
  for (int s = 0; s < 80; s++) begin
    cfg_ts[s] = -1;
    cfg_cal[s] = -1;
  end
  cfg_ts[4] = 0;
  cfg_ts[9] = 0;
  cfg_ts[70] = 0;
  cfg_cal[3] = 0;
  cfg_cal[41] = 0;
  cfg_cal[60] = 0;
  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), map_word(cfg_ts, w));
  reg_write(REG_IRQ_ENABLE, 32'h80);
  apply_config(1'b0, 1'b0);
  reg_expect(REG_STATUS, 32'h0800_0000, 32'h0900_0000);
  reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_STATUS, 32'h80, 32'hFF);
  #(HCLK_PERIOD * 2.0);
  if (!ahb_irq)
    check_fail("ahb_irq low after a rejected apply");
  reg_write(REG_IRQ_STATUS, 32'h80);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
  #(HCLK_PERIOD * 2.0);
  if (ahb_irq)
    check_fail("ahb_irq high after clear");

  // Rejected switch: calendar B gives client 0 one slot too few
  cfg_cal[60] = -1;
  write_inactive_calendar(cfg_cal);
  cfg_cal[60] = 0;
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_SWITCH);
  wait_ctrl_clear(CTRL_SWITCH, "rejected switch");
  reg_expect(REG_STATUS, 32'h0800_0000, 32'h0900_0000);
  reg_expect(REG_IRQ_STATUS, 32'h80, 32'hFF);
  reg_write(REG_IRQ_STATUS, 32'h80);

  // Apply with switch; a write while the transfer runs is held, then lands
  write_inactive_calendar(cfg_cal);
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY | CTRL_SWITCH);
  reg_write(REG_THRESH + 12'h1C, 32'h0011_0022);
  reg_expect(REG_THRESH + 12'h1C, 32'h0011_0022, 32'hFFFF_FFFF);
  wait_ctrl_clear(CTRL_APPLY | CTRL_SWITCH, "apply and switch");
  reg_expect(REG_STATUS, 32'h0100_0000, 32'h0900_0000);
  reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);

  // Calendar B is active now, A is writable
  ahb_transfer(1'b1, REG_CALB, 32'h1, 3'd2, value, error);
  if (!error)
    check_fail("write to the active calendar B got OKAY");
  reg_expect(REG_CALB, map_word(cfg_cal, 0), 32'hFFFF_FFFF);
  write_inactive_calendar(cfg_cal);
  for (int w = 0; w < 10; w++)
    reg_expect(REG_CALA + 12'(4 * w), map_word(cfg_cal, w), 32'hFFFF_FFFF);

  // Apply alone against the active calendar, then a switch back to A; the
  // calendar counts as active from the request
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
  wait_ctrl_clear(CTRL_APPLY, "apply");
  reg_expect(REG_STATUS, 32'h0100_0000, 32'h0900_0000);
  reg_write(REG_CTRL, CTRL_ENABLE | CTRL_SWITCH);
  ahb_transfer(1'b1, REG_CALA + 12'h24, 32'h0, 3'd2, value, error);
  if (!error)
    check_fail("write to the calendar of a pending switch got OKAY");
  wait_ctrl_clear(CTRL_SWITCH, "switch");
  reg_expect(REG_STATUS, 32'h0000_0000, 32'h0900_0000);
  reg_expect(REG_CALA + 12'h24, map_word(cfg_cal, 9), 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);

  core_cycles(200);
endtask

// ============================================================================
// Bring-up
// ============================================================================

// Step 1 of the bring-up gets this long before it counts as hung
localparam real BRING_UP_WAIT = 2.0 * ROWS * LANE_PERIOD;

// The request goes out once the design has read row 0 of the next frame and
// ends before the slowest lane sends the one after, so the design uses a new
// TS map from frame + 1 on. The line records that frame's first rows.
task automatic request_in_frame(input logic [31:0] request, output longint frame, input string what);
  frame = rows_made / ROWS + 1;
  while (rows_made <= frame * ROWS)
    @(posedge core_clk);
  line_follow_map();
  while (slowest_lane_row() < frame * ROWS + DESKEW_READ_WORDS)
    @(posedge core_clk);

  reg_write(REG_CTRL, request);
  wait_ctrl_clear(CTRL_APPLY | CTRL_SWITCH, what);
  if (slowest_lane_row() >= (frame + 1) * ROWS)
    check_fail($sformatf("%s: request ended after the slowest lane began frame %0d", what, frame + 1));
endtask

// Clients that take up their TS set again in frame + 1 must relock first
task automatic expect_relock(input bit [7:0] mask, input longint frame);
  while (rows_made <= (frame + 1) * ROWS + 1)
    @(posedge core_clk);
  for (int c = 0; c < 8; c++) begin
    if (!mask[c])
      continue;
    if (check_state[c] == RUNNING)
      check_fail($sformatf("client %0d ran before the frame that gave its TS set back", c));
    relock_from[c] = map_row_seq[c][1];
  end
endtask

task automatic bring_up(input string what, input bit words_loaded = 1'b0);
  logic [31:0] status;
  logic [11:0] base;
  realtime     start_time;
  longint      frame;
  int          active;
  int          waited;

  if (!words_loaded)
    encode_bring_up();

  // Lanes locked and aligned
  start_time = $realtime;
  do
    reg_read(REG_STATUS, status);
  while ((status[7:0] != 8'hFF || !status[8]) && $realtime < start_time + BRING_UP_WAIT);
  if (status[7:0] != 8'hFF || !status[8])
    check_fail($sformatf("%s: bring-up step 1 still waiting after %0.1f ns, STATUS reads %h", what,
                         $realtime - start_time, status));

  // Thresholds, TS map and inactive calendar
  for (int c = 0; c < 8; c++)
    reg_write(REG_THRESH + 12'(4 * c), bring_up_thresh[c]);
  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), bring_up_tsmap[w]);
  reg_read(REG_STATUS, status);
  active = int'(status[24]);
  base = (active == 0) ? REG_CALB : REG_CALA;
  for (int w = 0; w < 10; w++)
    reg_write(base + 12'(4 * w), bring_up_calendar[w]);
  for (int s = 0; s < 80; s++)
    cal_core[1 - active][s] = cfg_cal[s];

  // Enable, apply and switch
  request_in_frame(CTRL_ENABLE | CTRL_APPLY | CTRL_SWITCH, frame, what);
  reg_read(REG_STATUS, status);
  if (status[27])
    check_fail($sformatf("%s: bring-up apply rejected", what));
  if (int'(status[24]) == active)
    check_fail($sformatf("%s: active calendar did not change at the bring-up", what));

  // Interrupts, then the clients
  reg_write(REG_IRQ_ENABLE, 32'hFF);
  expect_relock(client_mask, frame);
  waited = 0;
  do begin
    core_cycles(64);
    waited += 64;
    reg_read(REG_STATUS, status);
  end while (status[23:16] != client_mask && waited < 12 * FRAME_CYCLES);
  if (status[23:16] != client_mask)
    check_fail($sformatf("%s: STATUS reads %h at the end of the bring-up", what, status));
  wait_running(client_mask, 4 * FRAME_CYCLES, what);
  set_strict(client_mask);
endtask

// ============================================================================
// Deskew alignment with CTRL.enable at 0
// ============================================================================

// Power-up with every register at its reset value
task automatic expect_power_up_alignment();
  logic [31:0] status;
  realtime     locked_time;

  release_resets();
  for (int i = 0; i < 8; i++)
    while (marker_taken[i] == 0.0)
      core_cycles(16);
  expect_lock_times();

  locked_time = $realtime;
  do
    reg_read(REG_STATUS, status);
  while (!status[8] && $realtime < locked_time + 1.5 * ROWS * lane_period + STATUS_DELAY * HCLK_PERIOD);
  if (status[8])
    $display("%t deskew aligned %0.1f ns after the lanes locked, CTRL.enable 0", $realtime, $realtime - locked_time);
  else
    check_fail($sformatf("STATUS reads %h %0.1f ns after the lanes locked with CTRL.enable at 0", status,
                         $realtime - locked_time));
  reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFF);
endtask

// Clients held flushed for a frame, deskew kept
task automatic clear_enable();
  logic [31:0] status;
  logic [31:0] irq;
  realtime     start_time;
  longint      held [8];
  bit          reported;

  reg_write(REG_IRQ_STATUS, 32'hFF);
  take_snapshot();
  set_disturbed(client_mask);
  reg_write(REG_CTRL, 32'h0);
  core_cycles(300);
  held = delivered;
  start_time = $realtime;
  reported = 1'b0;
  while ($realtime < start_time + ROWS * lane_period) begin
    reg_read(REG_STATUS, status);
    if ((status & 32'h00FF_01FF) != 32'h0000_01FF && !reported) begin
      check_fail($sformatf("STATUS reads %h with CTRL.enable at 0, expected lanes locked, deskew aligned and no client running",
                           status));
      reported = 1'b1;
    end
  end
  for (int c = 0; c < 8; c++)
    if (client_mask[c] && delivered[c] != held[c])
      check_fail($sformatf("client %0d delivered %0d blocks with CTRL.enable at 0", c, delivered[c] - held[c]));
  reg_read(REG_IRQ_STATUS, irq);
  if ((irq & 32'h43) != 32'h0)
    check_fail($sformatf("IRQ_STATUS reads %h after CTRL.enable was cleared", irq));

  // Enable again
  reg_write(REG_IRQ_STATUS, 32'hFF);
  reg_write(REG_CTRL, CTRL_ENABLE);
  wait_restart(client_mask, restart_snapshot, 8 * FRAME_CYCLES, "enable set again");
  core_cycles(500);
  expect_status_running();
  reg_read(REG_IRQ_STATUS, irq);
  if ((irq & 32'h43) != 32'h0)
    check_fail($sformatf("IRQ_STATUS reads %h after CTRL.enable was set again", irq));
endtask

// ============================================================================
// Client removed and given back
// ============================================================================

// Client k leaves the TS map and the calendar while the line keeps carrying
// it, and one apply and switch later gets the same TS and slots back
task automatic return_client(input int k);
  int          kept_ts  [80];
  int          kept_cal [80];
  logic [31:0] status;
  logic [31:0] irq;
  longint      frame;
  int          active;
  int          waited;

  kept_ts = cfg_ts;
  kept_cal = cfg_cal;

  // The apply flushes k before the switch takes its slots away
  set_disturbed(8'd1 << k);
  for (int i = 0; i < 80; i++) begin
    if (cfg_ts[i] == k)
      cfg_ts[i] = -1;
    if (cfg_cal[i] == k)
      cfg_cal[i] = -1;
  end
  update_client_mask();
  reg_write(REG_IRQ_STATUS, 32'hFF);
  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), map_word(cfg_ts, w));
  apply_config(1'b1, 1'b1);
  check_state[k] = WAITING;

  // The apply flushed k before its lock fell, so no running client lost it
  core_cycles(FRAME_CYCLES);
  reg_read(REG_IRQ_STATUS, irq);
  if (irq[2])
    check_fail($sformatf("IRQ_STATUS reads %h a frame after the apply that removed client %0d", irq, k));
  reg_write(REG_IRQ_STATUS, 32'hFF);

  // Same TS and slots back
  cfg_ts = kept_ts;
  cfg_cal = kept_cal;
  update_client_mask();
  for (int w = 0; w < 10; w++)
    reg_write(REG_TSMAP + 12'(4 * w), map_word(cfg_ts, w));
  reg_read(REG_STATUS, status);
  active = int'(status[24]);
  write_calendar(active, cfg_cal);
  for (int s = 0; s < 80; s++)
    cal_core[1 - active][s] = cfg_cal[s];
  request_in_frame(CTRL_ENABLE | CTRL_APPLY | CTRL_SWITCH, frame, "client return");
  reg_expect(REG_STATUS, 32'h0, 32'h0800_0000);
  expect_relock(8'd1 << k, frame);

  waited = 0;
  while (check_state[k] != RUNNING && waited < 4 * FRAME_CYCLES) begin
    core_cycles(16);
    waited += 16;
  end
  if (check_state[k] != RUNNING)
    check_fail($sformatf("client %0d did not run again within %0d cycles of getting its TS set back", k, waited));
  core_cycles(300);
  set_strict(8'd1 << k);
  core_cycles(200);
  reg_read(REG_IRQ_STATUS, irq);
  if ((irq & 32'h07) != 32'h0)
    check_fail($sformatf("IRQ_STATUS reads %h after client %0d got its TS set back", irq, k));
endtask

// ============================================================================
// Bad FAS on a locked lane
// ============================================================================

// One FAS bit flipped in each of a few markers in a row, with MFAS, lane
// number and BIP-8 right. The lane keeps its lock and nothing realigns.
task automatic send_bad_markers(input int lane, input int count);
  logic [31:0] status;
  logic [31:0] irq;
  realtime     end_time;
  int          logical;
  bit          reported;

  reg_write(REG_IRQ_STATUS, 32'hFF);
  logical = lane_logical[lane];
  fas_flip[logical] = 32'h0001_0000;
  fas_bad[logical] = count;
  end_time = $realtime + (count + 1.5) * ROWS * lane_period;
  reported = 1'b0;
  while ($realtime < end_time) begin
    reg_read(REG_STATUS, status);
    if ((status & 32'h00FF_01FF) != {8'h0, client_mask, 7'h0, 1'b1, 8'hFF} && !reported) begin
      check_fail($sformatf("%0d bad markers on lane %0d: STATUS reads %h", count, lane, status));
      reported = 1'b1;
    end
  end
  if (fas_bad[logical] != 0)
    check_fail($sformatf("lane %0d sent %0d of its %0d bad markers", lane, count - fas_bad[logical], count));
  fas_flip[logical] = 32'h0010_0000;

  reg_read(REG_IRQ_STATUS, irq);
  $display("%t %0d bad markers on lane %0d (logical lane %0d), IRQ_STATUS %h", $realtime, count, lane, logical, irq);
  if (irq[7:0] != 8'h00)
    check_fail($sformatf("%0d bad markers on lane %0d set IRQ_STATUS to %h", count, lane, irq));

  // Clients stopped by a failure are let back, so the next case is judged alone
  wait_running(client_mask, 8 * FRAME_CYCLES, "bad markers");
  set_strict(client_mask);
endtask

// ============================================================================
// Calendar start at another phase
// ============================================================================

task automatic realign_calendar(input int offset);
  int seen;
  int waited;

  take_snapshot();
  set_disturbed(client_mask);
  for (int c = 0; c < 8; c++)
    order_strict[c] = client_mask[c];
  seen = realign_count;
  cal_shift_req = offset;
  waited = 0;
  while (realign_count == seen && waited < 64) begin
    core_cycles(1);
    waited++;
  end
  if (realign_count == seen)
    check_fail($sformatf("no calendar realignment after a start %0d cycles off its phase", offset));
  else
    $display("%t calendar realigned %0d cycles off its phase", $realtime, offset);

  wait_restart(client_mask, restart_snapshot, 4 * FRAME_CYCLES, "calendar realignment");
  for (int c = 0; c < 8; c++)
    order_strict[c] = 1'b0;
endtask
