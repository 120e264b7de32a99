// ============================================================================
// back_write_queue.sv  Shared bank write pool and bank matching
// ============================================================================

module back_write_queue #(
  parameter int ENTRIES  = 32,
  parameter int WAIT_MAX = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0]        item_valid,
  input  logic [8:0][5:0]   item_row,
  input  logic [8:0][2:0]   item_position,
  input  logic [8:0][2:0]   item_client,
  input  logic [8:0][65:0]  item_block,
  input  logic [8:0][4:0]   item_used,
  input  logic [7:0]        flush_next,

  input  logic              read_enable,
  input  logic [5:0]        read_row,

  output logic [4:0]        write_enable,
  output logic [4:0][5:0]   write_address,
  output logic [4:0][2:0]   write_position,
  output logic [4:0][65:0]  write_block,
  output logic [4:0]        load,
  output logic              overflow
);

  localparam int INDEX = $clog2(ENTRIES + 1);

  localparam int OTHER_START [5] = '{0, ENTRIES / 5, 2 * ENTRIES / 5, 3 * ENTRIES / 5, 4 * ENTRIES / 5};

  // ==========================================================================
  // Entries
  // ==========================================================================

  // eligible[e][b] is set while bank b is free in the read row of entry e. It
  // already excludes every bank written up to the previous cycle, so the
  // matching starts from flops.
  logic [ENTRIES-1:0]                 valid;
  logic [ENTRIES-1:0][4:0]            eligible;
  logic [ENTRIES-1:0][5:0]            row;
  logic [ENTRIES-1:0][2:0]            position;
  logic [ENTRIES-1:0][2:0]            client;
  logic [ENTRIES-1:0][65:0]           block;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older;
  logic [ENTRIES-1:0][2:0]            wait_count;

  // ==========================================================================
  // Matching
  // ==========================================================================

  // Every entry asks for two banks, the first and second eligible bank at or
  // after its pointer. The pointers of waiting entries rotate every cycle and
  // new entries take consecutive pointers, so the oldest entries ask for
  // different banks. A bank grants its oldest first-choice entry, so the
  // oldest entry is always written. A bank without one grants the oldest
  // second-choice entry among those that lost their first choice, and a bank
  // with neither takes any such entry by index, starting at a different
  // entry in each bank so that these banks rarely pick the same one.
  logic [ENTRIES-1:0][4:0]            request;
  logic [ENTRIES-1:0][4:0]            pointer;
  logic [ENTRIES-1:0][4:0]            first;
  logic [ENTRIES-1:0][4:0]            second;
  logic [4:0][ENTRIES-1:0]            class_first;
  logic [4:0][ENTRIES-1:0]            class_second;
  logic [4:0][ENTRIES-1:0]            class_other;
  logic [4:0]                         any_second;
  logic [4:0]                         any_first;
  logic [ENTRIES-1:0][4:0]            grant;
  logic [ENTRIES-1:0][4:0]            accept;
  logic [ENTRIES-1:0]                 taken;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = valid[e] ? eligible[e] : 5'd0;
    end
  end

  // Choices in rotated bank order
  for (genvar e = 0; e < ENTRIES; e++) begin : g_choice
    always_comb begin
      for (int b = 0; b < 5; b++) begin
        logic [2:0] passed;
        first[e][b]  = 1'b0;
        second[e][b] = 1'b0;
        for (int start = 0; start < 5; start++) begin
          passed = '0;
          for (int step = 0; step < 5; step++) begin
            if (((start + step) % 5) == b) begin
              for (int k = 0; k < step; k++) begin
                passed = passed + 3'(request[e][(start + k) % 5]);
              end
            end
          end
          if (pointer[e][start] && request[e][b]) begin
            first[e][b]  = first[e][b]  || (passed == 3'd0);
            second[e][b] = second[e][b] || (passed == 3'd1);
          end
        end
      end
    end
  end

  // First choices
  logic [ENTRIES-1:0][4:0]            grant_first;
  logic [ENTRIES-1:0]                 wins_first;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        class_first[b][e] = first[e][b];
      end
      any_first[b] = (class_first[b] != '0);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_first
    always_comb begin
      for (int b = 0; b < 5; b++) begin
        logic older_first;
        older_first = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            older_first = older_first || (class_first[b][f] && older[f][e]);
          end
        end
        grant_first[e][b] = class_first[b][e] && !older_first;
      end
      wins_first[e] = (grant_first[e] != 5'd0);
    end
  end

  // Second choices and other banks of entries that lose their first choice
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        class_second[b][e] = second[e][b] && !wins_first[e];
        class_other[b][e]  = request[e][b] && !first[e][b] && !second[e][b] && !wins_first[e];
      end
      any_second[b] = (class_second[b] != '0);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_grant
    always_comb begin
      for (int b = 0; b < 5; b++) begin
        logic older_second;
        logic lower_other;
        older_second = 1'b0;
        lower_other  = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            older_second = older_second || (class_second[b][f] && older[f][e]);
            if (((f + ENTRIES - OTHER_START[b]) % ENTRIES) < ((e + ENTRIES - OTHER_START[b]) % ENTRIES)) begin
              lower_other = lower_other || class_other[b][f];
            end
          end
        end
        grant[e][b] = grant_first[e][b]
                   || (class_second[b][e] && !any_first[b] && !older_second)
                   || (class_other[b][e]  && !any_first[b] && !any_second[b] && !lower_other);
      end
      if (wins_first[e]) begin
        accept[e] = grant_first[e];
      end else if ((grant[e] & second[e]) != 5'd0) begin
        accept[e] = grant[e] & second[e];
      end else begin
        accept[e] = grant[e] & ~(grant[e] - 5'd1);
      end
      taken[e] = (grant[e] != 5'd0);
    end
  end

  // Bank write, data selected by the grant and enabled by the acceptance
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      write_enable[b]   = 1'b0;
      write_address[b]  = '0;
      write_position[b] = '0;
      write_block[b]    = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        write_enable[b]   = write_enable[b] | accept[e][b];
        write_address[b]  = write_address[b]  | (grant[e][b] ? row[e]      : 6'd0);
        write_position[b] = write_position[b] | (grant[e][b] ? position[e] : 3'd0);
        write_block[b]    = write_block[b]    | (grant[e][b] ? block[e]    : 66'd0);
      end
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // Item i goes to the i-th free entry in index order, so new entries keep
  // item order in the entry index and the age rule among them is e < f.
  logic [ENTRIES-1:0][INDEX-1:0]      free_rank;
  logic [8:0][3:0]                    item_rank;
  logic [ENTRIES-1:0][8:0]            load_select;
  logic [ENTRIES-1:0]                 load_entry;
  logic [INDEX-1:0]                   free_count;
  logic [3:0]                         item_count;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = free_count;
      free_count   = free_count + INDEX'(!valid[e]);
    end
    item_count = '0;
    for (int i = 0; i < 9; i++) begin
      item_rank[i] = item_count;
      item_count   = item_count + 4'(item_valid[i]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < 9; i++) begin
        load_select[e][i] = !valid[e] && item_valid[i] && (free_rank[e] == INDEX'(item_rank[i]));
      end
      load_entry[e] = (load_select[e] != 9'd0);
    end
  end

  assign overflow = INDEX'(item_count) > free_count;

  // ==========================================================================
  // Eligibility update
  // ==========================================================================

  // A bank written now is removed from every other entry of the same read
  // row, including items entering in this cycle, whose lookup misses it.
  logic [ENTRIES-1:0][ENTRIES-1:0]    same_row;
  logic [8:0][ENTRIES-1:0]            item_same_row;
  logic [ENTRIES-1:0][ENTRIES-1:0]    new_same_row;
  logic [ENTRIES-1:0][4:0]            new_used;
  logic [ENTRIES-1:0][4:0]            written_row;
  logic [ENTRIES-1:0][4:0]            written_new;
  logic [ENTRIES-1:0][4:0]            eligible_next;
  logic [ENTRIES-1:0]                 valid_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        same_row[e][f] = valid[f] && (row[e] == row[f]);
      end
    end
    for (int i = 0; i < 9; i++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        item_same_row[i][f] = valid[f] && (item_row[i] == row[f]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      new_same_row[e] = '0;
      new_used[e]     = '0;
      for (int i = 0; i < 9; i++) begin
        new_same_row[e] = new_same_row[e] | (load_select[e][i] ? item_same_row[i] : '0);
        new_used[e]     = new_used[e]     | (load_select[e][i] ? item_used[i]     : 5'd0);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_written
    always_comb begin
      for (int b = 0; b < 5; b++) begin
        written_row[e][b] = 1'b0;
        written_new[e][b] = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          written_row[e][b] = written_row[e][b] || (accept[f][b] && same_row[e][f]);
          written_new[e][b] = written_new[e][b] || (accept[f][b] && new_same_row[e][f]);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (load_entry[e]) begin
        eligible_next[e] = ~new_used[e] & ~written_new[e];
      end else begin
        eligible_next[e] = eligible[e] & ~written_row[e];
      end
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic [ENTRIES-1:0][2:0]            next_client;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_client[e] = client[e];
      for (int i = 0; i < 9; i++) begin
        if (load_select[e][i]) begin
          next_client[e] = item_client[i];
        end
      end
      valid_next[e] = ((valid[e] && !taken[e]) || load_entry[e]) && !flush_next[next_client[e]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    eligible <= eligible_next;
    client   <= next_client;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < 9; i++) begin
        if (load_select[e][i]) begin
          row[e]      <= item_row[i];
          position[e] <= item_position[i];
          block[e]    <= item_block[i];
        end
      end
    end
  end

  // Pointers
  logic [4:0] insert_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_pointer <= 5'b00001;
    end else begin
      for (int b = 0; b < 5; b++) begin
        insert_pointer[(b + int'(item_count)) % 5] <= insert_pointer[b];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (load_entry[e]) begin
        for (int b = 0; b < 5; b++) begin
          pointer[e][b] <= 1'b0;
          for (int i = 0; i < 9; i++) begin
            for (int a = 0; a < 5; a++) begin
              if (load_select[e][i] && insert_pointer[a] && (((a + int'(item_rank[i])) % 5) == b)) begin
                pointer[e][b] <= 1'b1;
              end
            end
          end
        end
      end else begin
        pointer[e] <= {pointer[e][3:0], pointer[e][4]};
      end
    end
  end

  // Age matrix and wait
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (load_entry[e]) begin
          older[e][f] <= load_entry[f] && (e < f);
        end else if (load_entry[f]) begin
          older[e][f] <= 1'b1;
        end
      end
      if (load_entry[e]) begin
        wait_count[e] <= '0;
      end else if (wait_count[e] != 3'd7) begin
        wait_count[e] <= wait_count[e] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Load
  // ==========================================================================

  always_comb begin
    load = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      load = load + 5'(valid[e]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!overflow)
        else $error("write pool full, %0d blocks lost", item_count - 4'(free_count));
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(valid[e] && (wait_count[e] > 3'(WAIT_MAX))))
          else $error("block for read row %0d waits %0d cycles, over %0d", row[e], wait_count[e], WAIT_MAX);
        assert (!(valid[e] && read_enable && (read_row == row[e])))
          else $error("read row %0d read before its block in position %0d was written", row[e], position[e]);
        assert (!(valid[e] && (eligible[e] == 5'd0)))
          else $error("no free bank for read row %0d", row[e]);
      end
    end
  end

endmodule
