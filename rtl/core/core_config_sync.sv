// ============================================================================
// core_config_sync.sv  Configuration and status crossing, event counters
// ============================================================================

module core_config_sync (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [79:0][3:0]     applied_tsmap,
  input  logic [79:0][3:0]     applied_cal_a,
  input  logic [79:0][3:0]     applied_cal_b,
  input  logic [7:0][8:0]      applied_thresh_ins,
  input  logic [7:0][8:0]      applied_thresh_del,
  input  logic                 applied_enable,
  input  logic                 applied_cal_select,
  input  logic                 applied_clear_counters,
  input  logic [7:0]           applied_ts_clients,
  input  logic [7:0]           applied_ts_changed,
  input  logic                 config_send,
  input  logic                 config_cancel,
  output logic                 config_busy,
  output logic                 config_in_flight,
  output logic                 core_held,
  output logic                 config_loaded,
  output logic                 reload_request,

  output logic                 snapshot_update,
  output logic [7:0]           snap_lane_lock,
  output logic                 snap_deskew_aligned,
  output logic [7:0]           snap_client_running,
  output logic                 snap_cal_active,
  output logic [6:0]           snap_events,
  output logic [7:0][15:0]     snap_bip_count,
  output logic [15:0]          snap_cm_error_count,
  output logic [15:0]          snap_underflow_count,
  output logic [31:0]          snap_insert_count,
  output logic                 snap_insert_carry,
  output logic [31:0]          snap_delete_count,
  output logic                 snap_delete_carry,

  output logic [79:0][3:0]     cfg_tsmap,
  output logic [79:0][3:0]     cfg_cal_a,
  output logic [79:0][3:0]     cfg_cal_b,
  output logic [7:0][8:0]      cfg_thresh_ins,
  output logic [7:0][8:0]      cfg_thresh_del,
  output logic                 cfg_enable,
  output logic [7:0]           cfg_restart,
  output logic [7:0]           cfg_ts_clients,
  output logic                 cal_switch_req,
  output logic                 cal_loaded,
  input  logic                 cal_active,
  input  logic                 cal_switch_done,

  input  logic [7:0]           lane_enable,
  input  logic [7:0]           sts_lock,
  input  logic [7:0]           sts_bip_err,
  input  logic [7:0]           sts_overflow,
  input  logic                 dsk_aligned,
  input  logic [7:0]           client_locked,
  input  logic [7:0]           client_running,
  input  logic                 cm_error,
  input  logic                 underflow,
  input  logic [3:0]           insert_event,
  input  logic [3:0]           delete_event
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [8:0]  THRESH_INS_RESET = 9'h000;
  localparam logic [8:0]  THRESH_DEL_RESET = 9'h1FF;

  // hclk cycles after hresetn or a withdrawn request before the request is
  // trusted idle. Covers a request that the core caught just before: two core
  // synchronizer stages, the state change, and two hclk stages, each with one
  // cycle of metastability.
  localparam logic [2:0]  SETTLE_CYCLES    = 3'd7;

  // Core cycles that the lock-loss mask outlasts a lane's enable, 8 needed
  localparam logic [3:0]  ENABLE_HOLD      = 4'd12;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_APPLY,
    LOAD_CALENDAR,
    LOAD_WAIT_SWITCH,
    LOAD_DONE
  } load_state_t;

  // ==========================================================================
  // Configuration request, hclk side
  // ==========================================================================

  logic                 config_req;
  logic                 config_ack;
  logic                 config_active;
  logic                 config_ack_hclk;
  logic                 config_active_hclk;
  logic                 reload_needed;
  logic                 reload_raised;
  logic [2:0]           settle_count;
  logic                 loaded_cal_select;
  logic                 core_awake;
  logic                 core_awake_hclk;

  cell_sync2 u_config_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_hclk)
  );

  cell_sync2 u_config_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_active),
    .q     (config_active_hclk)
  );

  cell_sync2 u_reload_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (reload_raised),
    .q     (reload_request)
  );

  cell_sync2 u_core_awake_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_awake),
    .q     (core_awake_hclk)
  );

  assign core_held = ~core_awake_hclk;

  always_ff @(posedge hclk) begin
    if (!hresetn || config_cancel) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_req <= 1'b0;
    end else if (config_send) begin
      config_req <= 1'b1;
    end else if (config_ack_hclk || config_cancel) begin
      config_req <= 1'b0;
    end
  end

  assign config_in_flight = config_req | config_active_hclk;
  assign config_busy      = config_in_flight | (settle_count != 3'd0);
  assign config_loaded = config_req & config_ack_hclk;

  // Calendar of the last acknowledged load, which the core is reading
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      loaded_cal_select <= 1'b0;
    end else if (config_loaded) begin
      loaded_cal_select <= applied_cal_select;
    end
  end

  // ==========================================================================
  // Configuration load, core side
  // ==========================================================================

  load_state_t          load_state;
  logic                 config_req_core;
  logic                 cfg_cal_select;
  logic                 counters_clear;
  logic                 tsmap_cleared;
  logic [7:0]           tsmap_clients;
  logic [7:0]           restart_mask;

  cell_sync2 u_config_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_req),
    .q     (config_req_core)
  );

  // The core takes this calendar as active during its reset, so the reload
  // finds it selected and requests no switch. No core reset here.
  cell_sync2 u_cal_loaded_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (loaded_cal_select),
    .q     (cal_loaded)
  );

  // Core out of reset, seen by hclk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_awake <= 1'b0;
    end else begin
      core_awake <= 1'b1;
    end
  end

  // Client c restarts when its TS set changes. The register side marks the
  // changed clients against its applied map, which equals the map held here
  // unless a core reset has emptied it since the last load. A load of the
  // reset values empties the map, so every client in it restarts.
  always_comb begin
    if (applied_clear_counters) begin
      restart_mask = tsmap_clients;
    end else if (tsmap_cleared) begin
      restart_mask = applied_ts_clients;
    end else begin
      restart_mask = applied_ts_changed;
    end
  end

  // The hclk side holds the applied configuration stable from the request
  // until the acknowledge, so the bus is captured here without synchronizers.
  // The reload is raised only once the core is out of reset, because a
  // transfer left waiting through the reset would hold every apply behind it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_state     <= LOAD_IDLE;
      config_ack     <= 1'b0;
      config_active  <= 1'b0;
      reload_needed  <= 1'b1;
      reload_raised  <= 1'b0;
      counters_clear <= 1'b0;
      cal_switch_req <= 1'b0;
      cfg_restart    <= '0;
      cfg_tsmap      <= '0;
      cfg_cal_a      <= '0;
      cfg_cal_b      <= '0;
      cfg_thresh_ins <= {8{THRESH_INS_RESET}};
      cfg_thresh_del <= {8{THRESH_DEL_RESET}};
      cfg_enable     <= 1'b0;
      cfg_cal_select <= 1'b0;
      tsmap_cleared  <= 1'b1;
      tsmap_clients  <= '0;
    end else begin
      reload_raised  <= reload_needed;
      counters_clear <= 1'b0;
      cal_switch_req <= 1'b0;
      cfg_restart    <= '0;

      case (load_state)
        LOAD_IDLE: begin
          if (config_req_core) begin
            config_active <= 1'b1;
            load_state    <= LOAD_WAIT;
          end
        end

        // Spare cycle, keeps the load timing seen by the core units
        LOAD_WAIT: begin
          load_state <= LOAD_APPLY;
        end

        LOAD_APPLY: begin
          cfg_tsmap      <= applied_tsmap;
          cfg_cal_a      <= applied_cal_a;
          cfg_cal_b      <= applied_cal_b;
          cfg_thresh_ins <= applied_thresh_ins;
          cfg_thresh_del <= applied_thresh_del;
          cfg_enable     <= applied_enable;
          cfg_cal_select <= applied_cal_select;
          cfg_restart    <= restart_mask;
          tsmap_cleared  <= 1'b0;
          tsmap_clients  <= applied_ts_clients;
          counters_clear <= applied_clear_counters;
          reload_needed  <= 1'b0;
          load_state     <= LOAD_CALENDAR;
        end

        // The acknowledge waits for the calendar switch, so a completed
        // request means the selected calendar is the one being read.
        LOAD_CALENDAR: begin
          if (cfg_cal_select != cal_active) begin
            cal_switch_req <= 1'b1;
            load_state     <= LOAD_WAIT_SWITCH;
          end else begin
            config_ack <= 1'b1;
            load_state <= LOAD_DONE;
          end
        end

        LOAD_WAIT_SWITCH: begin
          if (cal_switch_done) begin
            config_ack <= 1'b1;
            load_state <= LOAD_DONE;
          end
        end

        LOAD_DONE: begin
          if (!config_req_core) begin
            config_ack    <= 1'b0;
            config_active <= 1'b0;
            load_state    <= LOAD_IDLE;
          end
        end

        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  assign cfg_ts_clients = tsmap_clients;

  // ==========================================================================
  // Status inputs and events
  // ==========================================================================

  logic [7:0]           lane_lock_q;
  logic [7:0]           lane_lock_prev;
  logic                 deskew_aligned_q;
  logic                 deskew_aligned_prev;
  logic [7:0]           client_locked_q;
  logic [7:0]           client_locked_prev;
  logic [7:0]           client_running_q;
  logic [7:0]           client_running_prev;
  logic [7:0]           overflow_q;
  logic [7:0]           overflow_prev;
  logic [7:0]           bip_error_q;
  logic                 cm_error_q;
  logic                 underflow_q;
  logic [3:0]           insert_event_q;
  logic [3:0]           delete_event_q;
  logic                 cal_active_q;
  logic [7:0]           lane_enable_core;
  logic [7:0][3:0]      enable_hold;
  logic [7:0]           lock_loss_mask;
  logic [6:0]           event_now;
  logic [6:0]           event_pending;

  // A lane's enable reaches this mask several cycles before its lock drops,
  // so disabling a lane never reports a lost lock
  cell_sync2 #(
    .WIDTH       (8),
    .RESET_VALUE (8'hFF)
  ) u_lane_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_enable),
    .q     (lane_enable_core)
  );

  // The mask outlasts the enable, so a drop caused by the lane's own disable
  // is masked however soon the bit is set again. The lock can fall up to
  // three lane cycles after the bit returns (two synchronizer stages and the
  // lock flop) and reaches lane_lock_q four core cycles later, 6.9 ns in all.
  // The enable reaches this counter at least 0.8 ns after the bit, so the
  // drop arrives within 8 cycles of the reload.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!core_rst_n) begin
        enable_hold[lane] <= '0;
      end else if (!lane_enable_core[lane]) begin
        enable_hold[lane] <= ENABLE_HOLD;
      end else if (enable_hold[lane] != '0) begin
        enable_hold[lane] <= enable_hold[lane] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lock_loss_mask[lane] = lane_enable_core[lane] && (enable_hold[lane] == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    lane_lock_q         <= sts_lock;
    lane_lock_prev      <= lane_lock_q;
    deskew_aligned_q    <= dsk_aligned;
    deskew_aligned_prev <= deskew_aligned_q;
    client_locked_q     <= client_locked;
    client_locked_prev  <= client_locked_q;
    client_running_q    <= client_running;
    client_running_prev <= client_running_q;
    overflow_q          <= sts_overflow;
    overflow_prev       <= overflow_q;
    bip_error_q         <= sts_bip_err;
    cm_error_q          <= cm_error;
    underflow_q         <= underflow;
    insert_event_q      <= insert_event;
    delete_event_q      <= delete_event;
    cal_active_q        <= cal_active;
  end

  assign event_now[0] = |(lane_lock_prev & ~lane_lock_q & lock_loss_mask);
  assign event_now[1] = deskew_aligned_prev & ~deskew_aligned_q;

  // A flush by an apply, hresetn or CTRL.enable stops the client a cycle
  // before its lock falls, so the running bit is taken from the cycle before
  // the fall, in step with client_locked_prev
  assign event_now[2] = |(client_locked_prev & ~client_locked_q & client_running_prev);
  assign event_now[3] = |bip_error_q;
  assign event_now[4] = cm_error_q;
  assign event_now[5] = underflow_q;
  assign event_now[6] = |(overflow_q & ~overflow_prev);

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // The counters have no core reset: they keep their values through a core
  // reset and are cleared by the first load after hresetn.
  logic [7:0][15:0]     bip_count;
  logic [15:0]          cm_error_count;
  logic [15:0]          underflow_count;
  logic [15:0]          insert_low;
  logic [15:0]          insert_high;
  logic                 insert_carry;
  logic [15:0]          delete_low;
  logic [15:0]          delete_high;
  logic                 delete_carry;

  always_ff @(posedge core_clk) begin
    if (counters_clear) begin
      bip_count       <= '0;
      cm_error_count  <= '0;
      underflow_count <= '0;
      insert_low      <= '0;
      insert_high     <= '0;
      insert_carry    <= 1'b0;
      delete_low      <= '0;
      delete_high     <= '0;
      delete_carry    <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (bip_error_q[lane] && (bip_count[lane] != 16'hFFFF)) begin
          bip_count[lane] <= bip_count[lane] + 16'd1;
        end
      end
      if (cm_error_q && (cm_error_count != 16'hFFFF)) begin
        cm_error_count <= cm_error_count + 16'd1;
      end
      if (underflow_q && (underflow_count != 16'hFFFF)) begin
        underflow_count <= underflow_count + 16'd1;
      end

      // 32-bit totals in two halves with the carry registered between them
      {insert_carry, insert_low} <= {1'b0, insert_low} + 17'(insert_event_q);
      {delete_carry, delete_low} <= {1'b0, delete_low} + 17'(delete_event_q);
      insert_high                <= insert_high + 16'(insert_carry);
      delete_high                <= delete_high + 16'(delete_carry);
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  // Continuous toggle loop. The core captures a snapshot on each request
  // toggle and returns the toggle. The snapshot flops then stay unchanged
  // until the next request, which hclk sends only after taking this one.
  logic                 snapshot_req;
  logic                 snapshot_ack_hclk;
  logic                 snapshot_req_core;
  logic                 snapshot_ack;
  logic                 snapshot_capture;

  cell_sync2 u_snapshot_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_ack),
    .q     (snapshot_ack_hclk)
  );

  assign snapshot_update = (snapshot_req == snapshot_ack_hclk);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_update) begin
      snapshot_req <= ~snapshot_req;
    end
  end

  // The core side of the loop has no core reset, so STATUS keeps following
  // the core while it is held in reset.
  cell_sync2 u_snapshot_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snapshot_req),
    .q     (snapshot_req_core)
  );

  always_ff @(posedge core_clk) begin
    snapshot_ack <= snapshot_req_core;
  end

  assign snapshot_capture = snapshot_req_core ^ snapshot_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_pending <= '0;
    end else if (snapshot_capture) begin
      event_pending <= '0;
    end else begin
      event_pending <= event_pending | event_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_capture) begin
      snap_lane_lock       <= lane_lock_q;
      snap_deskew_aligned  <= deskew_aligned_q;
      snap_client_running  <= client_running_q;
      snap_cal_active      <= cal_active_q;
      snap_events          <= core_rst_n ? (event_pending | event_now) : 7'd0;
      snap_bip_count       <= bip_count;
      snap_cm_error_count  <= cm_error_count;
      snap_underflow_count <= underflow_count;
      snap_insert_count    <= {insert_high, insert_low};
      snap_insert_carry    <= insert_carry;
      snap_delete_count    <= {delete_high, delete_low};
      snap_delete_carry    <= delete_carry;
    end
  end

endmodule
