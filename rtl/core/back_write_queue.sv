// ============================================================================
// back_write_queue.sv  Shared bank write pool and bank matching
// ============================================================================

module back_write_queue #(
  parameter int ENTRIES  = 24,
  parameter int WAIT_MAX = 4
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
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Valid items below item i, as a tree rather than a chain
  function automatic logic [3:0] count_below(input logic [8:0] bits, input int i);
    logic [8:0] below;
    logic [1:0] pair_low;
    logic [1:0] pair_high;
    logic [1:0] pair_next;
    logic [1:0] pair_last;
    below     = bits & 9'((1 << i) - 1);
    pair_low  = {1'b0, below[0]} + {1'b0, below[1]};
    pair_high = {1'b0, below[2]} + {1'b0, below[3]};
    pair_next = {1'b0, below[4]} + {1'b0, below[5]};
    pair_last = {1'b0, below[6]} + {1'b0, below[7]};
    return ({2'd0, pair_low} + {2'd0, pair_high}) + ({2'd0, pair_next} + {2'd0, pair_last}) + {3'd0, below[8]};
  endfunction

  // Age bit of the pair (low, high), set while entry low is older
  function automatic int pair(input int low, input int high);
    return low * (2 * ENTRIES - low - 1) / 2 + high - low - 1;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  // eligible[e][b] is set while bank b is free in the read row of entry e. It
  // already excludes every bank written up to the previous cycle, so the
  // matching starts from flops. choices[e] counts the free banks of entry e.
  logic [ENTRIES-1:0]                 valid;
  logic [ENTRIES-1:0][4:0]            eligible;
  logic [ENTRIES-1:0][2:0]            choices;
  logic [ENTRIES-1:0][5:0]            row;
  logic [ENTRIES-1:0][2:0]            position;
  logic [ENTRIES-1:0][2:0]            client;
  logic [ENTRIES-1:0][5:0]            source;
  logic [PAIRS-1:0]                   older_pair;
  logic [ENTRIES-1:0][2:0]            wait_count;

  // ==========================================================================
  // Priority
  // ==========================================================================

  // ahead[f][e] is set when entry f goes before entry e. Entries within one
  // cycle of the wait limit go first, then the entry with fewer free banks,
  // then the older entry. The first rule keeps younger blocks with fewer free
  // banks from passing an old block until it misses its limit.
  logic [ENTRIES-1:0][ENTRIES-1:0]    ahead;
  logic [ENTRIES-1:0]                 urgent;

  always_comb begin
    for (int low = 0; low < ENTRIES; low++) begin
      ahead[low][low] = 1'b0;
      for (int high = low + 1; high < ENTRIES; high++) begin
        logic first;
        if (urgent[low] != urgent[high]) begin
          first = urgent[low];
        end else if (choices[low] != choices[high]) begin
          first = choices[low] < choices[high];
        end else begin
          first = older_pair[pair(low, high)];
        end
        ahead[low][high] = first;
        ahead[high][low] = !first;
      end
    end
  end

  // ==========================================================================
  // Matching
  // ==========================================================================

  // Banks choose in turn, bank 0 first. Each bank grants the first entry in
  // priority order that requests it and has no grant from a lower bank, so
  // a bank stays idle only when no remaining entry can use it.
  logic [ENTRIES-1:0][4:0]            request;
  logic [4:0][ENTRIES-1:0]            candidate;
  logic [ENTRIES-1:0][4:0]            grant;
  logic [ENTRIES-1:0]                 taken;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = valid[e] ? eligible[e] : 5'd0;
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_bank
    logic [ENTRIES-1:0] claimed;
    logic [ENTRIES-1:0] claimed_after;

    if (b == 0) begin : g_first
      assign claimed = '0;
    end else begin : g_next
      assign claimed = g_bank[b-1].claimed_after;
    end

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[b][e] = request[e][b] && !claimed[e];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        logic blocked;
        blocked = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          blocked = blocked || (candidate[b][f] && ahead[f][e]);
        end
        grant[e][b]      = candidate[b][e] && !blocked;
        claimed_after[e] = claimed[e] || grant[e][b];
      end
    end
  end

  assign taken = g_bank[4].claimed_after;

  // Bank write
  logic [4:0][5:0]                    write_source;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      write_enable[b]   = (candidate[b] != '0);
      write_address[b]  = '0;
      write_position[b] = '0;
      write_source[b]   = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        write_address[b]  = write_address[b]  | (grant[e][b] ? row[e]      : 6'd0);
        write_position[b] = write_position[b] | (grant[e][b] ? position[e] : 3'd0);
        write_source[b]   = write_source[b]   | (grant[e][b] ? source[e]   : 6'd0);
      end
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================

  // Item i of a cycle is kept in payload[9 * s + i], where slot s is used in
  // turn. A block stays in place for WAIT_MAX + 1 cycles, which covers its
  // whole stay in the pool, and a block held longer is overwritten (the wait
  // assertion reports it). Entries hold only the payload index, and the
  // index is linear to keep the bank write select at six levels.
  localparam int SLOTS = WAIT_MAX + 1;

  logic [9*SLOTS-1:0][65:0]           payload;
  logic [2:0]                         fill_slot;
  logic [5:0]                         fill_base;
  logic [8:0][5:0]                    item_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= '0;
      fill_base <= '0;
    end else if (fill_slot == 3'(SLOTS - 1)) begin
      fill_slot <= '0;
      fill_base <= '0;
    end else begin
      fill_slot <= fill_slot + 3'd1;
      fill_base <= fill_base + 6'd9;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < 9; i++) begin
        if (fill_slot == 3'(s)) begin
          payload[9*s+i] <= item_block[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      item_source[i] = fill_base + 6'(i);
    end
    for (int b = 0; b < 5; b++) begin
      write_block[b] = payload[write_source[b]];
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // Item i goes to the i-th free entry in index order, so new entries keep
  // item order in the entry index and the age rule among them is e < f.
  // The valid items are first packed by rank, and each free entry then
  // takes the packed item of its own free rank.
  logic [ENTRIES-1:0][INDEX-1:0]      free_rank;
  logic [8:0][3:0]                    item_rank;
  logic [ENTRIES-1:0]                 load_entry;
  logic [INDEX-1:0]                   free_count;
  logic [3:0]                         item_count;
  logic [8:0][5:0]                    packed_row;
  logic [8:0][2:0]                    packed_position;
  logic [8:0][2:0]                    packed_client;
  logic [8:0][5:0]                    packed_source;
  logic [8:0][4:0]                    packed_used;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = free_count;
      free_count   = free_count + INDEX'(!valid[e]);
    end
    for (int i = 0; i < 9; i++) begin
      item_rank[i] = count_below(item_valid, i);
    end
    item_count = count_below(item_valid, 9);
    for (int e = 0; e < ENTRIES; e++) begin
      load_entry[e] = !valid[e] && (free_rank[e] < INDEX'(item_count));
    end
  end

  // Item of rank r, which can only be item r or a later one
  always_comb begin
    for (int r = 0; r < 9; r++) begin
      packed_row[r]      = '0;
      packed_position[r] = '0;
      packed_client[r]   = '0;
      packed_source[r]   = '0;
      packed_used[r]     = '0;
      for (int i = r; i < 9; i++) begin
        if (item_valid[i] && (item_rank[i] == 4'(r))) begin
          packed_row[r]      = packed_row[r]      | item_row[i];
          packed_position[r] = packed_position[r] | item_position[i];
          packed_client[r]   = packed_client[r]   | item_client[i];
          packed_source[r]   = packed_source[r]   | item_source[i];
          packed_used[r]     = packed_used[r]     | item_used[i];
        end
      end
    end
  end

  assign overflow = INDEX'(item_count) > free_count;

  // ==========================================================================
  // Eligibility update
  // ==========================================================================

  // A bank written now is removed from every entry of the same read row,
  // including items entering in this cycle, whose lookup misses it.
  logic [ENTRIES-1:0][5:0]            row_next;
  logic [ENTRIES-1:0][2:0]            position_next;
  logic [ENTRIES-1:0][2:0]            client_next;
  logic [ENTRIES-1:0][5:0]            source_next;
  logic [ENTRIES-1:0][4:0]            used_next;
  logic [ENTRIES-1:0][4:0]            written;
  logic [ENTRIES-1:0][4:0]            eligible_next;
  logic [ENTRIES-1:0][2:0]            choices_next;
  logic [ENTRIES-1:0]                 valid_next;

  // Entry fields after the load
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [3:0] rank;
      rank = 4'(free_rank[e]);
      if (load_entry[e]) begin
        row_next[e]      = packed_row[rank];
        position_next[e] = packed_position[rank];
        client_next[e]   = packed_client[rank];
        source_next[e]   = packed_source[rank];
        used_next[e]     = packed_used[rank];
      end else begin
        row_next[e]      = row[e];
        position_next[e] = position[e];
        client_next[e]   = client[e];
        source_next[e]   = source[e];
        used_next[e]     = ~eligible[e];
      end
    end
  end

  // Free banks, bank 4 counted last because its grant settles last
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [2:0] low_count;
      for (int b = 0; b < 5; b++) begin
        written[e][b] = write_enable[b] && (write_address[b] == row_next[e]);
      end
      eligible_next[e] = ~used_next[e] & ~written[e];
      low_count = '0;
      for (int b = 0; b < 4; b++) begin
        low_count = low_count + 3'(eligible_next[e][b]);
      end
      choices_next[e] = eligible_next[e][4] ? low_count + 3'd1 : low_count;
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      valid_next[e] = ((valid[e] && !taken[e]) || load_entry[e]) && !flush_next[client_next[e]];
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
    choices  <= choices_next;
    row      <= row_next;
    position <= position_next;
    client   <= client_next;
    source   <= source_next;
  end

  // Age and wait
  always_ff @(posedge clk) begin
    for (int low = 0; low < ENTRIES; low++) begin
      for (int high = low + 1; high < ENTRIES; high++) begin
        if (load_entry[low]) begin
          older_pair[pair(low, high)] <= load_entry[high];
        end else if (load_entry[high]) begin
          older_pair[pair(low, high)] <= 1'b1;
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (load_entry[e]) begin
        wait_count[e] <= '0;
        urgent[e]     <= 1'b0;
      end else if (wait_count[e] != 3'd7) begin
        wait_count[e] <= wait_count[e] + 3'd1;
        urgent[e]     <= wait_count[e] >= 3'(WAIT_MAX - 2);
      end
    end
  end

  // ==========================================================================
  // Load
  // ==========================================================================

  // The count saturates at 31 because the port is five bits wide
  logic [INDEX-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      valid_count = valid_count + INDEX'(valid[e]);
    end
    load = (valid_count > INDEX'(31)) ? 5'd31 : 5'(valid_count);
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
        assert ((grant[e] & (grant[e] - 5'd1)) == 5'd0)
          else $error("entry %0d granted banks %b", e, grant[e]);
      end
      for (int b = 0; b < 5; b++) begin
        logic usable;
        usable = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          usable = usable || (request[e][b] && !taken[e]);
        end
        assert (write_enable[b] || !usable)
          else $error("bank %0d idle while a pending block can use it", b);
      end
    end
  end

endmodule
