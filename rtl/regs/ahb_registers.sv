// ============================================================================
// ahb_registers.sv  AHB-Lite register file and apply control
// ============================================================================

module ahb_registers (
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic                 ahb_irq,

  output logic [7:0]           lane_enable,

  output logic [79:0][3:0]     applied_tsmap,
  output logic [79:0][3:0]     applied_cal_a,
  output logic [79:0][3:0]     applied_cal_b,
  output logic [7:0][8:0]      applied_thresh_ins,
  output logic [7:0][8:0]      applied_thresh_del,
  output logic                 applied_enable,
  output logic                 applied_cal_select,
  output logic                 applied_clear_counters,
  output logic [7:0]           applied_ts_clients,
  output logic [7:0]           applied_ts_changed,

  output logic                 config_send,
  output logic                 config_cancel,
  input  logic                 config_busy,
  input  logic                 config_in_flight,
  input  logic                 core_held,
  input  logic                 config_loaded,
  input  logic                 reload_request,

  input  logic                 snapshot_update,
  input  logic [7:0]           snap_lane_lock,
  input  logic                 snap_deskew_aligned,
  input  logic [7:0]           snap_client_running,
  input  logic                 snap_cal_active,
  input  logic [6:0]           snap_events,
  input  logic [7:0][15:0]     snap_bip_count,
  input  logic [15:0]          snap_cm_error_count,
  input  logic [15:0]          snap_underflow_count,
  input  logic [31:0]          snap_insert_count,
  input  logic                 snap_insert_carry,
  input  logic [31:0]          snap_delete_count,
  input  logic                 snap_delete_carry
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE         = 32'h444D_5001;
  localparam logic [8:0]  THRESH_INS_RESET = 9'h000;
  localparam logic [8:0]  THRESH_DEL_RESET = 9'h1FF;

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0]  WORD_LANE_ENABLE = 10'h005;
  localparam logic [9:0]  WORD_CM_ERR      = 10'h018;
  localparam logic [9:0]  WORD_UNDERFLOW   = 10'h019;
  localparam logic [9:0]  WORD_INSERT      = 10'h01A;
  localparam logic [9:0]  WORD_DELETE      = 10'h01B;

  localparam int          MAP_WORDS        = 10;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_SCAN,
    OP_CHECK,
    OP_COPY,
    OP_SEND,
    OP_LOAD,
    OP_FRESH
  } op_state_t;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                 ctrl_enable;
  logic [7:0]           irq_status;
  logic [7:0]           irq_enable;
  logic [7:0][8:0]      thresh_ins;
  logic [7:0][8:0]      thresh_del;
  logic [9:0][31:0]     tsmap;
  logic [9:0][31:0]     cal_a;
  logic [9:0][31:0]     cal_b;
  logic [9:0][31:0]     applied_tsmap_words;
  logic [9:0][31:0]     applied_cal_a_words;
  logic [9:0][31:0]     applied_cal_b_words;
  logic                 cfg_error;

  logic [7:0]           status_lane_lock;
  logic                 status_deskew_aligned;
  logic [7:0]           status_client_running;
  logic                 status_cal_active;
  logic [7:0][15:0]     bip_count;
  logic [15:0]          cm_error_count;
  logic [15:0]          underflow_count;
  logic [31:0]          insert_count;
  logic                 insert_carry;
  logic [31:0]          delete_count;
  logic                 delete_carry;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  // A reset clears the request and the ready flops, so ahb_hreadyout is high
  // during reset, as AHB-Lite asks of a slave, without a path from hresetn.
  // An address phase presented during reset is not taken.
  logic                 req_valid;
  logic                 req_write;
  logic [11:2]          req_addr;
  logic [2:0]           req_size;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_valid <= 1'b0;
    end else if (ahb_hready) begin
      req_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      req_write <= ahb_hwrite;
      req_addr  <= ahb_haddr[11:2];
      req_size  <= ahb_hsize;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0]           req_word;
  logic [3:0]           req_map_index;
  logic                 req_map_in_range;
  logic                 req_is_tsmap;
  logic                 req_is_cal_a;
  logic                 req_is_cal_b;
  logic                 req_is_thresh;
  logic                 req_is_bip;
  logic                 req_is_config;
  logic [2:0]           req_entry;

  assign req_word         = req_addr[11:2];
  assign req_map_index    = req_addr[5:2];
  assign req_map_in_range = (req_addr[7:6] == 2'b00) && (req_map_index < 4'(MAP_WORDS));
  assign req_is_tsmap     = (req_addr[11:8] == 4'h1) && req_map_in_range;
  assign req_is_cal_a     = (req_addr[11:8] == 4'h2) && req_map_in_range;
  assign req_is_cal_b     = (req_addr[11:8] == 4'h3) && req_map_in_range;
  assign req_is_thresh    = (req_addr[11:5] == 7'h01);
  assign req_is_bip       = (req_addr[11:5] == 7'h02);
  assign req_is_config    = req_is_tsmap | req_is_cal_a | req_is_cal_b | req_is_thresh;
  assign req_entry        = req_addr[4:2];

  // ==========================================================================
  // Apply and switch control state
  // ==========================================================================

  op_state_t            op_state;
  logic                 init_pending;
  logic                 init_done;
  logic                 apply_pending;
  logic                 apply_with_switch;
  logic                 apply_behind_switch;
  logic                 switch_pending;
  logic                 switch_carried;
  logic                 enable_dirty;
  logic                 op_init;
  logic                 op_apply;
  logic                 op_switch;
  logic                 apply_busy;
  logic                 switch_busy;
  logic                 config_hold;
  logic                 snap_accept_tag;
  logic                 snap_fresh_tag;
  logic                 snap_accept;
  logic                 scan_active;
  logic [3:0]           scan_word;
  logic [3:0]           write_position;

  assign apply_busy       = apply_pending | op_apply;
  assign switch_busy      = switch_pending | (apply_pending & apply_with_switch) | op_switch |
                            switch_carried;

  // The map registers rotate by one word per scan cycle, so a word is found
  // at its index minus the words already rotated
  function automatic logic [3:0] map_position(input logic [3:0] index,
                                              input logic [3:0] rotated);
    logic [4:0] position;
    position = {1'b0, index} - {1'b0, rotated};
    if (position[4]) begin
      position = position + 5'(MAP_WORDS);
    end
    return position[3:0];
  endfunction

  assign scan_active    = (op_state == OP_SCAN);

  // A write in a scan cycle lands together with that cycle's rotation
  assign write_position = map_position(req_map_index, scan_active ? scan_word + 4'd1 : 4'd0);

  // Map and threshold writes wait until a requested apply has copied them
  assign config_hold      = apply_pending |
                            (op_apply & ((op_state == OP_SCAN) |
                                         (op_state == OP_CHECK) |
                                         (op_state == OP_COPY)));

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic                 bus_ready;
  logic                 bus_error;
  logic                 evaluate;
  logic                 size_error;
  logic                 cal_write_error;
  logic                 transfer_error;
  logic                 transfer_hold;
  logic                 write_strobe;
  logic                 read_strobe;
  logic [31:0]          read_value;

  assign evaluate        = req_valid & ~bus_ready & ~bus_error;
  assign size_error      = (req_size != 3'd2);

  // A requested switch protects both calendars until it is done or rejected,
  // because the inactive one counts as active from the request.
  assign cal_write_error = req_write &
                           ((req_is_cal_a & (~applied_cal_select | switch_busy)) |
                            (req_is_cal_b & ( applied_cal_select | switch_busy)));
  assign transfer_hold   = ~size_error & req_write & req_is_config & config_hold;
  assign transfer_error  = size_error | (~transfer_hold & cal_write_error);
  assign write_strobe    = evaluate & req_write  & ~transfer_hold & ~transfer_error;
  assign read_strobe     = evaluate & ~req_write & ~transfer_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_ready <= 1'b0;
      bus_error <= 1'b0;
    end else if (!req_valid || bus_ready) begin
      bus_ready <= 1'b0;
      bus_error <= 1'b0;
    end else if (bus_error) begin
      bus_ready <= 1'b1;
    end else if (transfer_error) begin
      bus_error <= 1'b1;
    end else if (!transfer_hold) begin
      bus_ready <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (read_strobe) begin
      ahb_hrdata <= read_value;
    end
  end

  assign ahb_hreadyout = ~req_valid | bus_ready;
  assign ahb_hresp     = bus_error;

  // ==========================================================================
  // Read mux
  // ==========================================================================

  logic [31:0]          low_value;
  logic [29:0][31:0]    map_words;
  logic [4:0]           fetch_base;
  logic [4:0]           fetch_word;
  logic [31:0]          map_fetch;
  logic [17:0]          thresh_fetch;

  always_comb begin
    case (req_addr[6:2])
      WORD_ID[4:0]:          low_value = ID_VALUE;
      WORD_CTRL[4:0]:        low_value = {29'd0, apply_busy, switch_busy, ctrl_enable};
      WORD_STATUS[4:0]:      low_value = {4'd0, cfg_error, 2'd0, status_cal_active,
                                          status_client_running, 7'd0,
                                          status_deskew_aligned, status_lane_lock};
      WORD_IRQ_STATUS[4:0]:  low_value = {24'd0, irq_status};
      WORD_IRQ_ENABLE[4:0]:  low_value = {24'd0, irq_enable};
      WORD_LANE_ENABLE[4:0]: low_value = {24'd0, lane_enable};
      WORD_CM_ERR[4:0]:      low_value = {16'd0, cm_error_count};
      WORD_UNDERFLOW[4:0]:   low_value = {16'd0, underflow_count};
      WORD_INSERT[4:0]:      low_value = insert_count + {15'd0, insert_carry, 16'd0};
      WORD_DELETE[4:0]:      low_value = delete_count + {15'd0, delete_carry, 16'd0};
      default:               low_value = '0;
    endcase

    if (req_is_thresh) begin
      low_value = {7'd0, thresh_fetch[17:9], 7'd0, thresh_fetch[8:0]};
    end
    if (req_is_bip) begin
      low_value = {16'd0, bip_count[req_entry]};
    end
  end

  // Map and threshold words are read in the data phase from the registered
  // address, so the AHB input budget ends at the address flops. The map
  // position follows this cycle's rotation, as a write does.
  assign map_words    = {cal_b, cal_a, tsmap};
  assign fetch_base   = req_addr[8] ? (req_addr[9] ? 5'd20 : 5'd0) : 5'd10;
  assign fetch_word   = fetch_base + 5'(map_position(req_map_index, scan_active ? scan_word : 4'd0));
  assign map_fetch    = map_words[fetch_word];
  assign thresh_fetch = {thresh_del[req_entry], thresh_ins[req_entry]};

  // Control, status and counter words below 0x080
  always_comb begin
    if (req_addr[11:7] == 5'd0) begin
      read_value = low_value;
    end else if (req_is_tsmap | req_is_cal_a | req_is_cal_b) begin
      read_value = map_fetch;
    end else begin
      read_value = '0;
    end
  end

  // ==========================================================================
  // Software writes
  // ==========================================================================

  logic                 write_ctrl;
  logic                 write_irq_status;
  logic                 write_irq_enable;
  logic                 write_lane_enable;

  assign write_ctrl        = write_strobe & (req_word == WORD_CTRL);
  assign write_irq_status  = write_strobe & (req_word == WORD_IRQ_STATUS);
  assign write_irq_enable  = write_strobe & (req_word == WORD_IRQ_ENABLE);
  assign write_lane_enable = write_strobe & (req_word == WORD_LANE_ENABLE);

  // CTRL request bits that start a request
  logic                 apply_request;
  logic                 switch_request;

  assign apply_request     = ahb_hwdata[2] & ~apply_busy;
  assign switch_request    = ahb_hwdata[1] & ~switch_busy;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable  <= '0;
      lane_enable <= 8'hFF;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[7:0];
      end
      if (write_lane_enable) begin
        lane_enable <= ahb_hwdata[7:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      thresh_ins <= {8{THRESH_INS_RESET}};
      thresh_del <= {8{THRESH_DEL_RESET}};
    end else if (write_strobe && req_is_thresh) begin
      thresh_ins[req_entry] <= ahb_hwdata[8:0];
      thresh_del[req_entry] <= ahb_hwdata[24:16];
    end
  end

  // Map words, rotated during the scan
  always_ff @(posedge hclk) begin
    for (int word = 0; word < MAP_WORDS; word++) begin
      if (!hresetn) begin
        tsmap[word] <= '0;
      end else if (write_strobe && req_is_tsmap && (write_position == 4'(word))) begin
        tsmap[word] <= ahb_hwdata;
      end else if (scan_active) begin
        tsmap[word] <= tsmap[(word + 1) % MAP_WORDS];
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int word = 0; word < MAP_WORDS; word++) begin
      if (!hresetn) begin
        cal_a[word] <= '0;
      end else if (write_strobe && req_is_cal_a && (write_position == 4'(word))) begin
        cal_a[word] <= ahb_hwdata;
      end else if (scan_active) begin
        cal_a[word] <= cal_a[(word + 1) % MAP_WORDS];
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int word = 0; word < MAP_WORDS; word++) begin
      if (!hresetn) begin
        cal_b[word] <= '0;
      end else if (write_strobe && req_is_cal_b && (write_position == 4'(word))) begin
        cal_b[word] <= ahb_hwdata;
      end else if (scan_active) begin
        cal_b[word] <= cal_b[(word + 1) % MAP_WORDS];
      end
    end
  end

  // ==========================================================================
  // Calendar check scan
  // ==========================================================================

  // One map word (eight entries) per cycle. The pass counts the TS and the
  // inactive calendar slots of each client, and marks the clients whose TS
  // set differs from the applied map. Slot counts of the applied calendars
  // are kept, so an apply alone is checked without reading them.
  logic [31:0]          scan_ts_entries;
  logic [31:0]          scan_cal_entries;
  logic [31:0]          scan_applied_entries;
  logic [7:0][7:0]      scan_ts_clients;
  logic [7:0][7:0]      scan_cal_clients;
  logic [7:0][7:0]      scan_applied_clients;
  logic [7:0][6:0]      scan_ts_count;
  logic [7:0][6:0]      scan_cal_count;
  logic [7:0]           scan_clients;
  logic [7:0]           scan_changed;
  logic [7:0][6:0]      applied_slots_a;
  logic [7:0][6:0]      applied_slots_b;
  logic [7:0][6:0]      check_slots;
  logic                 scan_last;
  logic                 scan_pass;

  assign scan_ts_entries      = tsmap[0];
  assign scan_applied_entries = applied_tsmap_words[scan_word];
  assign scan_cal_entries     = applied_cal_select ? cal_a[0] : cal_b[0];

  // Entry decode, one bit per client
  always_comb begin
    for (int client = 0; client < 8; client++) begin
      for (int entry = 0; entry < 8; entry++) begin
        scan_ts_clients[client][entry]      = scan_ts_entries[4*entry+3] &&
                                              (scan_ts_entries[4*entry +: 3] == 3'(client));
        scan_cal_clients[client][entry]     = scan_cal_entries[4*entry+3] &&
                                              (scan_cal_entries[4*entry +: 3] == 3'(client));
        scan_applied_clients[client][entry] = scan_applied_entries[4*entry+3] &&
                                              (scan_applied_entries[4*entry +: 3] == 3'(client));
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (op_state == OP_IDLE) begin
      scan_word      <= '0;
      scan_ts_count  <= '0;
      scan_cal_count <= '0;
      scan_clients   <= '0;
      scan_changed   <= '0;
    end else if (op_state == OP_SCAN) begin
      scan_word <= scan_word + 4'd1;
      for (int client = 0; client < 8; client++) begin
        scan_ts_count[client]  <= scan_ts_count[client]  + 7'($countones(scan_ts_clients[client]));
        scan_cal_count[client] <= scan_cal_count[client] + 7'($countones(scan_cal_clients[client]));
        scan_clients[client]   <= scan_clients[client] | (|scan_ts_clients[client]);
        scan_changed[client]   <= scan_changed[client] |
                                  (|(scan_ts_clients[client] ^ scan_applied_clients[client]));
      end
    end
  end

  // A switch checks the inactive calendar's registers, and an apply alone
  // checks the core's copy of the active calendar
  always_comb begin
    if (op_switch) begin
      check_slots = scan_cal_count;
    end else if (applied_cal_select) begin
      check_slots = applied_slots_b;
    end else begin
      check_slots = applied_slots_a;
    end
  end

  assign scan_last = (scan_word == 4'(MAP_WORDS - 1));
  assign scan_pass = (scan_ts_count == check_slots);

  // ==========================================================================
  // Apply, switch and reload sequence
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      op_state            <= OP_IDLE;
      init_pending        <= 1'b1;
      init_done           <= 1'b0;
      apply_pending       <= 1'b0;
      apply_with_switch   <= 1'b0;
      apply_behind_switch <= 1'b0;
      switch_pending      <= 1'b0;
      switch_carried      <= 1'b0;
      enable_dirty        <= 1'b0;
      ctrl_enable         <= 1'b0;
      op_init             <= 1'b0;
      op_apply            <= 1'b0;
      op_switch           <= 1'b0;
      cfg_error           <= 1'b0;
    end else begin
      case (op_state)
        // A check may start while the request settles after hresetn or a
        // withdrawal, because only its copy (OP_CHECK) waits for
        // config_busy. A transfer in flight or the reset values still go
        // first.
        OP_IDLE: begin
          if (!config_busy && init_pending) begin
            init_pending <= 1'b0;
            op_init      <= 1'b1;
            op_state     <= OP_COPY;
          end else if (!config_in_flight && !init_pending) begin
            if (switch_pending && (apply_behind_switch || !apply_pending)) begin
              switch_pending      <= 1'b0;
              apply_behind_switch <= 1'b0;
              op_switch           <= 1'b1;
              op_state            <= OP_SCAN;
            end else if (apply_pending) begin
              apply_pending <= 1'b0;
              op_apply      <= 1'b1;
              op_switch     <= apply_with_switch;
              op_state      <= OP_SCAN;
            end else if (!config_busy && (enable_dirty || reload_request) && !core_held) begin
              op_state <= OP_COPY;
            end
          end
        end

        OP_SCAN: begin
          if (scan_last) begin
            op_state <= OP_CHECK;
          end
        end

        OP_CHECK: begin
          cfg_error <= ~scan_pass;
          if (scan_pass) begin
            if (!config_busy) begin
              op_state <= OP_COPY;
            end
          end else begin
            op_apply  <= 1'b0;
            op_switch <= 1'b0;
            op_state  <= OP_IDLE;
          end
        end

        OP_COPY: begin
          enable_dirty <= 1'b0;
          op_state     <= OP_SEND;
        end

        OP_SEND: begin
          op_state <= OP_LOAD;
        end

        // A transfer other than an apply that a core reset catches is
        // withdrawn, so that an apply written in the reset is not held behind
        // it. Its configuration stays in the applied flops and goes to the
        // core with the next transfer, and a withdrawn switch keeps
        // CTRL.cal_switch at 1 until that transfer is done.
        OP_LOAD: begin
          if (config_loaded) begin
            init_done <= 1'b1;
            op_init   <= 1'b0;
            if (op_apply || op_switch || switch_carried) begin
              op_state <= OP_FRESH;
            end else begin
              op_state <= OP_IDLE;
            end
          end else if (core_held && !op_apply) begin
            op_init        <= 1'b0;
            op_switch      <= 1'b0;
            switch_carried <= switch_carried | op_switch;
            enable_dirty   <= 1'b1;
            op_state       <= OP_IDLE;
          end
        end

        OP_FRESH: begin
          if (snapshot_update && snap_fresh_tag) begin
            op_apply       <= 1'b0;
            op_switch      <= 1'b0;
            switch_carried <= 1'b0;
            op_state       <= OP_IDLE;
          end
        end

        default: begin
          op_state <= OP_IDLE;
        end
      endcase

      // CTRL writes after the sequence so that a new request is never lost.
      // A request bit that already reads 1 is ignored. A switch joins an
      // apply only when both are new, otherwise the later one waits.
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
        if (ahb_hwdata[0] != ctrl_enable) begin
          enable_dirty <= 1'b1;
        end
        if (apply_request) begin
          apply_pending       <= 1'b1;
          apply_with_switch   <= switch_request;
          apply_behind_switch <= switch_pending;
        end else if (switch_request) begin
          switch_pending      <= 1'b1;
          apply_behind_switch <= 1'b0;
        end
      end
    end
  end

  assign config_send   = (op_state == OP_SEND);
  assign config_cancel = (op_state == OP_LOAD) & ~config_loaded & core_held & ~op_apply;

  assign applied_tsmap = applied_tsmap_words;
  assign applied_cal_a = applied_cal_a_words;
  assign applied_cal_b = applied_cal_b_words;

  // ==========================================================================
  // Applied configuration
  // ==========================================================================

  // These flops feed the core directly and are held while a transfer is in
  // flight. hresetn does not clear them, because the core may still be
  // loading them when hresetn asserts; the defaults are copied in afterwards.
  logic                 copy_step;
  logic                 copy_init;
  logic                 copy_apply;

  assign copy_step  = (op_state == OP_COPY);
  assign copy_init  = copy_step & op_init;
  assign copy_apply = copy_step & op_apply;

  always_ff @(posedge hclk) begin
    if (copy_step) begin
      applied_enable <= ctrl_enable;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_thresh_ins <= {8{THRESH_INS_RESET}};
      applied_thresh_del <= {8{THRESH_DEL_RESET}};
      applied_ts_clients <= '0;
    end else if (copy_apply) begin
      applied_thresh_ins <= thresh_ins;
      applied_thresh_del <= thresh_del;
      applied_ts_clients <= scan_clients;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_tsmap_words <= '0;
    end else if (copy_apply) begin
      applied_tsmap_words <= tsmap;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_step) begin
      applied_ts_changed <= op_apply ? scan_changed : 8'd0;
    end
  end

  // An apply copies only the inactive calendar
  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_cal_a_words <= '0;
      applied_slots_a     <= '0;
    end else if (copy_apply && applied_cal_select) begin
      applied_cal_a_words <= cal_a;
      applied_slots_a     <= scan_cal_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_cal_b_words <= '0;
      applied_slots_b     <= '0;
    end else if (copy_apply && !applied_cal_select) begin
      applied_cal_b_words <= cal_b;
      applied_slots_b     <= scan_cal_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_cal_select <= 1'b0;
    end else if (copy_step && op_switch) begin
      applied_cal_select <= ~applied_cal_select;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_init) begin
      applied_clear_counters <= 1'b1;
    end else if ((op_state == OP_LOAD) && config_loaded) begin
      applied_clear_counters <= 1'b0;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  // Each snapshot is tagged when it is requested. Results requested before
  // the first load after hresetn are dropped, since they may hold counts from
  // before the reset. A result requested after a load confirms that load.
  assign snap_accept = snapshot_update & snap_accept_tag;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_accept_tag <= 1'b0;
      snap_fresh_tag  <= 1'b0;
    end else if (snapshot_update) begin
      snap_accept_tag <= init_done;
      snap_fresh_tag  <= (op_state == OP_FRESH);
    end
  end

  // The core keeps each 32-bit total as two halves with a registered carry.
  // The carry is added on read, so no adder sits in the crossing path.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_lane_lock      <= '0;
      status_deskew_aligned <= 1'b0;
      status_client_running <= '0;
      status_cal_active     <= 1'b0;
      bip_count             <= '0;
      cm_error_count        <= '0;
      underflow_count       <= '0;
      insert_count          <= '0;
      insert_carry          <= 1'b0;
      delete_count          <= '0;
      delete_carry          <= 1'b0;
    end else if (snap_accept) begin
      status_lane_lock      <= snap_lane_lock;
      status_deskew_aligned <= snap_deskew_aligned;
      status_client_running <= snap_client_running;
      status_cal_active     <= snap_cal_active;
      bip_count             <= snap_bip_count;
      cm_error_count        <= snap_cm_error_count;
      underflow_count       <= snap_underflow_count;
      insert_count          <= snap_insert_count;
      insert_carry          <= snap_insert_carry;
      delete_count          <= snap_delete_count;
      delete_carry          <= snap_delete_carry;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [7:0]           irq_set;

  assign irq_set[6:0] = snap_accept ? snap_events : 7'd0;
  assign irq_set[7]   = (op_state == OP_CHECK) & ~scan_pass;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
      ahb_irq    <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~ahb_hwdata[7:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
