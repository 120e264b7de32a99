// ============================================================================
// back_slot_lists.sv  Per-client calendar slot lists, A/B switch
// ============================================================================

module back_slot_lists (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [79:0][3:0]  cfg_cal_a,
  input  logic [79:0][3:0]  cfg_cal_b,
  input  logic              cal_switch_req,
  input  logic              cal_loaded,
  input  logic              period_end,
  output logic              cal_active,
  output logic              cal_switch_done,
  output logic              table_load,
  output logic [7:0]        table_changed,
  output logic [79:0][3:0]  slot_client,
  output logic [79:0][6:0]  slot_order,
  output logic [7:0][6:0]   active_base,
  output logic [7:0][6:0]   active_size,
  output logic [7:0][3:0]   active_first_group,
  output logic [7:0][3:0]   active_second_group,
  output logic [7:0][6:0]   load_base,
  output logic [7:0][6:0]   load_size,
  output logic [7:0][6:0]   load_shift
);

  // ==========================================================================
  // Builder state
  // ==========================================================================

  typedef enum logic [2:0] {
    BUILD_COUNT,
    BUILD_BASE,
    BUILD_PLACE,
    BUILD_READY
  } build_state_t;

  build_state_t      state;
  logic [3:0]        slot_group;
  logic [2:0]        slot_position;
  logic [15:0]       group_select;
  logic [4:0]        position_select;
  logic [7:0]        client_select;
  logic [6:0]        base_sum;
  logic              target;
  logic              switch_pending;

  logic [79:0][3:0]  shadow_client;
  logic [79:0][6:0]  shadow_order;
  logic [7:0][6:0]   shadow_size;
  logic [7:0][6:0]   shadow_shift;
  logic [7:0][3:0]   shadow_first_group;
  logic [7:0][3:0]   shadow_second_group;
  logic [7:0][6:0]   write_pointer;
  logic [7:0]        changed;

  logic [7:0][6:0]   shadow_base;
  logic [3:0]        count_entry;
  logic [3:0]        active_entry;
  logic [7:0]        count_hit;
  logic [7:0]        active_hit;
  logic [6:0]        base_size;
  logic [6:0]        base_active;
  logic [3:0]        place_entry;
  logic [3:0]        place_next;
  logic [6:0]        place_pointer;
  logic [79:0]       place_select;
  logic              last_slot;
  logic              restart;

  assign place_entry = shadow_client[0];
  assign place_next  = shadow_client[1];
  assign last_slot   = group_select[15] && position_select[4];

  // A finished pass leaves each write pointer at the base of the next list
  always_comb begin
    shadow_base[0] = '0;
    for (int c = 1; c < 8; c++) begin
      shadow_base[c] = write_pointer[c - 1];
    end
  end

  // Load at the end of group 15 so the next period reads the new table
  assign table_load    = (state == BUILD_READY) && period_end && (switch_pending || (changed != 8'd0));
  assign table_changed = changed;

  // A switch request or a ready table with nothing to load starts a new pass
  assign restart = (cal_switch_req && !switch_pending)
                || table_load
                || ((state == BUILD_READY) && !switch_pending && (changed == 8'd0));

  // ==========================================================================
  // Calendar reads
  // ==========================================================================

  // Slot 5g+p is position p of group g, the group is selected first.  The
  // slot counter keeps one-hot copies of its group and position, so the
  // 80-way read is a tree of AND-OR gates without a decode ahead of it.
  logic [15:0][4:0][3:0]  target_cal;
  logic [15:0][4:0][3:0]  active_cal;

  assign target_cal = target ? cfg_cal_b : cfg_cal_a;
  assign active_cal = slot_client;

  always_comb begin
    logic [4:0][3:0] count_column;
    logic [4:0][3:0] active_column;
    count_column  = '0;
    active_column = '0;
    for (int p = 0; p < 5; p++) begin
      for (int g = 0; g < 16; g++) begin
        count_column[p]  |= {4{group_select[g]}} & target_cal[g][p];
        active_column[p] |= {4{group_select[g]}} & active_cal[g][p];
      end
    end
    count_entry  = '0;
    active_entry = '0;
    for (int p = 0; p < 5; p++) begin
      count_entry  |= {4{position_select[p]}} & count_column[p];
      active_entry |= {4{position_select[p]}} & active_column[p];
    end
  end

  // Client decode of both entries
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      count_hit[c]  = (count_entry == {1'b1, 3'(c)});
      active_hit[c] = (active_entry == {1'b1, 3'(c)});
    end
  end

  // Size and active base of the client in the base pass
  always_comb begin
    base_size   = '0;
    base_active = '0;
    for (int c = 0; c < 8; c++) begin
      base_size   |= {7{client_select[c]}} & shadow_size[c];
      base_active |= {7{client_select[c]}} & active_base[c];
    end
  end

  // ==========================================================================
  // List write decode
  // ==========================================================================

  always_comb begin
    logic [9:0] upper;
    logic [7:0] lower;
    for (int k = 0; k < 10; k++) begin
      upper[k] = (place_pointer[6:3] == 4'(k));
    end
    for (int k = 0; k < 8; k++) begin
      lower[k] = (place_pointer[2:0] == 3'(k));
    end
    for (int i = 0; i < 80; i++) begin
      place_select[i] = (state == BUILD_PLACE) && place_entry[3] && upper[i / 8] && lower[i % 8];
    end
  end

  // ==========================================================================
  // Build passes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= BUILD_COUNT;
      client_select       <= 8'd1;
      base_sum            <= '0;
      target              <= cal_loaded;
      switch_pending      <= 1'b0;
      shadow_size         <= '0;
      shadow_shift        <= '0;
      shadow_first_group  <= '0;
      shadow_second_group <= '0;
      write_pointer       <= '0;
      changed             <= '0;
    end else if (restart) begin
      state               <= BUILD_COUNT;
      shadow_size         <= '0;
      shadow_first_group  <= '0;
      shadow_second_group <= '0;
      changed             <= '0;
      if (cal_switch_req && !switch_pending) begin
        switch_pending <= 1'b1;
        target         <= !cal_active;
      end else if (table_load) begin
        switch_pending <= 1'b0;
        target         <= switch_pending ? !cal_active : cal_active;
      end else begin
        target         <= cal_active;
      end
    end else begin
      case (state)

        // Copy the target calendar, count each client's slots, note its
        // first two groups and mark the clients whose slots differ from the
        // active table
        BUILD_COUNT: begin
          shadow_client <= {count_entry, shadow_client[79:1]};
          for (int c = 0; c < 8; c++) begin
            if (count_hit[c]) begin
              shadow_size[c] <= shadow_size[c] + 7'd1;
              if (shadow_size[c] == 7'd0) begin
                shadow_first_group[c] <= slot_group;
              end
              if (shadow_size[c] == 7'd1) begin
                shadow_second_group[c] <= slot_group;
              end
            end
            // Changed when exactly one of the two tables gives it the slot
            if (count_hit[c] != active_hit[c]) begin
              changed[c] <= 1'b1;
            end
          end
          if (last_slot) begin
            state         <= BUILD_BASE;
            client_select <= 8'd1;
            base_sum      <= '0;
          end
        end

        // List base of each client, one client a cycle
        BUILD_BASE: begin
          for (int c = 0; c < 8; c++) begin
            if (client_select[c]) begin
              shadow_shift[c]  <= base_sum - base_active;
              write_pointer[c] <= base_sum;
            end
          end
          base_sum      <= base_sum + base_size;
          client_select <= {client_select[6:0], client_select[7]};
          if (client_select[7]) begin
            state <= BUILD_PLACE;
          end
        end

        // Write each slot into its client's list in calendar order, the
        // copied calendar rotating back into place
        BUILD_PLACE: begin
          shadow_client <= {shadow_client[0], shadow_client[79:1]};
          if (place_entry[3]) begin
            write_pointer[place_entry[2:0]] <= place_pointer + 7'd1;
          end
          if (last_slot) begin
            state <= BUILD_READY;
          end
        end

        default: begin
          state <= BUILD_READY;
        end

      endcase
    end
  end

  // Slot counter, 80 slots in calendar order for each of the two passes,
  // so the group wraps back to 0 at the end of the count
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot_group      <= '0;
      slot_position   <= '0;
      group_select    <= 16'd1;
      position_select <= 5'd1;
    end else if ((state == BUILD_COUNT) || (state == BUILD_PLACE)) begin
      if (position_select[4]) begin
        slot_position   <= '0;
        slot_group      <= slot_group + 4'd1;
        position_select <= 5'd1;
        group_select    <= {group_select[14:0], group_select[15]};
      end else begin
        slot_position   <= slot_position + 3'd1;
        position_select <= {position_select[3:0], 1'b0};
      end
    end
  end

  // The list pointer of the place pass is loaded a cycle ahead, with the
  // next entry's write pointer, or this one plus one when the next slot is
  // the same client's.  This keeps the pointer mux off the list write decode.
  always_ff @(posedge clk) begin
    if (state == BUILD_BASE) begin
      place_pointer <= client_select[place_entry[2:0]] ? base_sum : write_pointer[place_entry[2:0]];
    end else if (place_entry[3] && (place_next[2:0] == place_entry[2:0])) begin
      place_pointer <= place_pointer + 7'd1;
    end else begin
      place_pointer <= write_pointer[place_next[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 80; i++) begin
      if (place_select[i]) begin
        shadow_order[i] <= {slot_group, slot_position};
      end
    end
  end

  // ==========================================================================
  // Active table
  // ==========================================================================

  // A core reset keeps the calendar of the last load active, which the
  // register side still selects, so the reload needs no switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_active          <= cal_loaded;
      cal_switch_done     <= 1'b0;
      slot_client         <= '0;
      slot_order          <= '0;
      active_base         <= '0;
      active_size         <= '0;
      active_first_group  <= '0;
      active_second_group <= '0;
    end else begin
      cal_switch_done <= table_load && switch_pending;
      if (table_load) begin
        cal_active          <= target;
        slot_client         <= shadow_client;
        slot_order          <= shadow_order;
        active_base         <= shadow_base;
        active_size         <= shadow_size;
        active_first_group  <= shadow_first_group;
        active_second_group <= shadow_second_group;
      end
    end
  end

  // The lists that a table load puts in place, taken by the place windows
  // beside the active ones
  assign load_base        = shadow_base;
  assign load_size        = shadow_size;
  assign load_shift       = shadow_shift;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && (state == BUILD_PLACE) && place_entry[3]) begin
      assert (place_pointer == write_pointer[place_entry[2:0]])
        else $error("place pointer differs from the list write pointer");
    end
  end

endmodule
