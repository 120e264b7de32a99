// ============================================================================
// core_block_extractor.sv  Block lock and row relations for placement
// ============================================================================

module core_block_extractor (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  gmp_valid,
  input  logic [7:0][65:0]      gmp_block,
  input  logic [7:0]            gmp_complete,
  input  logic [7:0][2:0]       gmp_client,
  input  logic                  gmp_flush,
  input  logic [7:0]            cfg_ts_clients,

  output logic [7:0]            slip,

  output logic                  blk_row,
  output logic [7:0]            blk_valid,
  output logic [7:0][2:0]       blk_client,
  output logic [7:0][7:0]       blk_select,
  output logic [7:0][65:0]      blk_data,
  output logic [7:0]            blk_idle,
  output logic [7:0]            blk_first,
  output logic [7:0]            blk_prior_bound,
  output logic [7:0][7:0]       blk_same,
  output logic [2:0][7:0][2:0]  blk_earlier,
  output logic [2:0][7:0][3:0]  client_kept,
  output logic [7:0]            client_present,
  output logic [7:0]            client_last_bound,
  output logic [7:0]            client_locked
);

  localparam int          LOCK_COUNT    = 64;
  localparam int          WINDOW_BLOCKS = 64;
  localparam int          WINDOW_ERRORS = 16;
  localparam logic [65:0] IDLE_BLOCK    = {2'b10, 8'h1E, 56'h0};

  // Balanced count of the set bits of an 8-bit vector
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int i = 0; i < 4; i++) pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    for (int i = 0; i < 2; i++) quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // The same count as a carry-save tree of full adders, for the row
  // relations, whose bits arrive late from the idle compare
  function automatic logic [3:0] count_late(input logic [7:0] bits);
    logic [2:0] sum;
    logic [3:0] carry;
    logic       twos_sum;
    logic       twos_carry;
    logic       twos_last;
    logic       fours;
    sum[0]     = bits[0] ^ bits[1] ^ bits[2];
    carry[0]   = (bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1]));
    sum[1]     = bits[3] ^ bits[4] ^ bits[5];
    carry[1]   = (bits[3] & bits[4]) | (bits[5] & (bits[3] ^ bits[4]));
    sum[2]     = bits[6] ^ bits[7];
    carry[2]   = bits[6] & bits[7];
    carry[3]   = (sum[0] & sum[1]) | (sum[2] & (sum[0] ^ sum[1]));
    twos_sum   = carry[0] ^ carry[1] ^ carry[2];
    twos_carry = (carry[0] & carry[1]) | (carry[2] & (carry[0] ^ carry[1]));
    twos_last  = twos_sum & carry[3];
    fours      = twos_carry ^ twos_last;
    return {twos_carry & twos_last, fours, twos_sum ^ carry[3], sum[0] ^ sum[1] ^ sum[2]};
  endfunction

  // ==========================================================================
  // Lock stage
  // ==========================================================================

  // Each client's block and header error counts of the row are taken here, so
  // the lock state machine starts from registers.
  logic             lock_valid;
  logic             lock_flush;
  logic [7:0][2:0]  lock_client;
  logic [7:0][65:0] lock_block;
  logic [7:0][3:0]  row_blocks;
  logic [7:0][3:0]  row_errors;
  logic [7:0]       arriving;
  logic [7:0]       locked_next;

  assign arriving = gmp_valid ? gmp_complete : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_flush <= 1'b0;
      row_blocks <= '0;
      row_errors <= '0;
    end else begin
      lock_valid <= gmp_valid;
      lock_flush <= gmp_flush;
      for (int client = 0; client < 8; client++) begin
        logic [7:0] block_here;
        logic [7:0] error_here;
        for (int position = 0; position < 8; position++) begin
          block_here[position] = arriving[position] && gmp_client[position] == 3'(client);
          error_here[position] = block_here[position] && gmp_block[position][65] == gmp_block[position][64];
        end
        row_blocks[client] <= count_ones(block_here);
        row_errors[client] <= count_ones(error_here);
      end
    end
  end

  always_ff @(posedge clk) begin
    lock_client <= gmp_client;
    lock_block  <= gmp_block;
  end

  // ==========================================================================
  // Delivery
  // ==========================================================================

  // A row's blocks are delivered when the client is locked at the start of the
  // row.  That lock state is the one loaded at the edge that moves the row into
  // the lock stage, so the choice is made one stage early.
  logic [7:0] deliver;
  logic [7:0] lock_deliver;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      deliver[position] = arriving[position] && locked_next[gmp_client[position]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) lock_deliver <= '0;
    else        lock_deliver <= deliver;
  end

  // ==========================================================================
  // Block lock
  // ==========================================================================

  // Headers are judged per row.  A slip reaches the bit position three rows
  // late, so the client's results are ignored for three cycles after it.  The
  // counters hold what is left to the lock, to the end of the window and to
  // the loss of lock, so each decision is one compare with the row counts.
  // One block counter serves both states, because LOCK_COUNT and
  // WINDOW_BLOCKS are equal and each state reloads it on entry.
  logic [7:0]      locked;
  logic [7:0][6:0] blocks_left;
  logic [7:0][4:0] errors_left;
  logic [7:0]      slip_shadow1;
  logic [7:0]      slip_shadow2;
  logic [7:0]      ignore;
  logic [7:0][6:0] blocks_left_next;
  logic [7:0][4:0] errors_left_next;
  logic [7:0]      slip_next;
  logic [7:0]      mapped;

  assign ignore = slip | slip_shadow1 | slip_shadow2;

  always_ff @(posedge clk) begin
    if (!rst_n) mapped <= '0;
    else        mapped <= cfg_ts_clients;
  end

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      logic count_reached;
      count_reached            = {3'd0, row_blocks[client]} >= blocks_left[client];
      locked_next[client]      = locked[client];
      blocks_left_next[client] = blocks_left[client] - {3'd0, row_blocks[client]};
      errors_left_next[client] = errors_left[client];
      slip_next[client]        = 1'b0;
      if (!locked[client]) begin
        if (ignore[client] || row_blocks[client] == 4'd0) begin
          blocks_left_next[client] = blocks_left[client];
        end else if (row_errors[client] != 4'd0) begin
          blocks_left_next[client] = 7'(LOCK_COUNT);
          slip_next[client]        = 1'b1;
        end else if (count_reached) begin
          locked_next[client]      = 1'b1;
          blocks_left_next[client] = 7'(WINDOW_BLOCKS);
          errors_left_next[client] = 5'(WINDOW_ERRORS);
        end
      end else begin
        if ({1'b0, row_errors[client]} >= errors_left[client]) begin
          locked_next[client]      = 1'b0;
          blocks_left_next[client] = 7'(LOCK_COUNT);
        end else if (count_reached) begin
          blocks_left_next[client] = 7'(WINDOW_BLOCKS);
          errors_left_next[client] = 5'(WINDOW_ERRORS);
        end else begin
          errors_left_next[client] = errors_left[client] - {1'b0, row_errors[client]};
        end
      end
      if (lock_flush || !mapped[client]) locked_next[client] = 1'b0;
    end
  end

  // A client with no TS in the map hunts again when it is given TSs, because
  // its next stream need not continue the old block boundary
  always_ff @(posedge clk) begin
    if (!rst_n || lock_flush) begin
      locked       <= '0;
      blocks_left  <= {8{7'(LOCK_COUNT)}};
      errors_left  <= {8{5'(WINDOW_ERRORS)}};
      slip         <= '0;
      slip_shadow1 <= '0;
      slip_shadow2 <= '0;
    end else begin
      for (int client = 0; client < 8; client++) begin
        if (!mapped[client]) begin
          locked[client]       <= 1'b0;
          blocks_left[client]  <= 7'(LOCK_COUNT);
          errors_left[client]  <= 5'(WINDOW_ERRORS);
          slip[client]         <= 1'b0;
          slip_shadow1[client] <= 1'b0;
          slip_shadow2[client] <= 1'b0;
        end else begin
          locked[client]       <= locked_next[client];
          blocks_left[client]  <= blocks_left_next[client];
          errors_left[client]  <= errors_left_next[client];
          slip[client]         <= slip_next[client];
          slip_shadow1[client] <= slip[client];
          slip_shadow2[client] <= slip_shadow1[client];
        end
      end
    end
  end

  // ==========================================================================
  // Row relations
  // ==========================================================================

  // The parts of the placement decisions that do not depend on client state
  // are formed here, beside the lock, from the arriving blocks. All blocks of
  // one client in a row share its lock, so relations taken over the arriving
  // blocks hold for the delivered ones. The three cases of blk_earlier and
  // client_kept are: nothing deleted, idles after a boundary in the row
  // deleted, and also the client's first block deleted when it is an idle.
  logic [7:0]            type_idle;
  logic [7:0]            type_bound;
  logic [7:0][7:0]       same_next;
  logic [7:0]            first_next;
  logic [7:0]            prior_bound_next;
  logic [7:0]            removable;
  logic [7:0]            lead_idle;
  logic [2:0][7:0][2:0]  earlier_next;
  logic [7:0][7:0]       select_next;
  logic [2:0][7:0][3:0]  kept_next;
  logic [7:0]            present_next;
  logic [7:0]            last_bound_next;

  // Block types
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic       control;
      logic [7:0] block_type;
      control              = gmp_block[position][65:64] == 2'b10;
      block_type           = gmp_block[position][63:56];
      type_idle[position]  = gmp_block[position] == IDLE_BLOCK;
      type_bound[position] = type_idle[position]
                          || (control && ((block_type == 8'h87) || (block_type == 8'h99)
                                       || (block_type == 8'hAA) || (block_type == 8'hB4)
                                       || (block_type == 8'hCC) || (block_type == 8'hD2)
                                       || (block_type == 8'hE1) || (block_type == 8'hFF)));
    end
  end

  // Earlier blocks of the same client
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      same_next[position]        = '0;
      prior_bound_next[position] = 1'b0;
      for (int earlier = 0; earlier < position; earlier++) begin
        same_next[position][earlier] = arriving[earlier] && (gmp_client[earlier] == gmp_client[position]);
        if (same_next[position][earlier]) begin
          prior_bound_next[position] = type_bound[earlier];
        end
      end
      first_next[position] = same_next[position] == 8'd0;
      removable[position]  = type_idle[position] && !first_next[position] && prior_bound_next[position];
      lead_idle[position]  = type_idle[position] && first_next[position];
    end
  end

  // Earlier blocks kept, for each deletion case
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [7:0] kept_none;
      logic [7:0] kept_inner;
      logic [7:0] kept_all;
      kept_none  = same_next[position];
      kept_inner = kept_none & ~removable;
      kept_all   = kept_inner & ~lead_idle;
      earlier_next[0][position] = 3'(count_late(kept_none));
      earlier_next[1][position] = 3'(count_late(kept_inner));
      earlier_next[2][position] = 3'(count_late(kept_all));
    end
  end

  // Blocks of each client. The rate adapter counts them only for a client
  // present in the row, which is delivered.
  always_comb begin
    for (int client = 0; client < 8; client++) begin
      logic [7:0] mine;
      last_bound_next[client] = 1'b0;
      for (int position = 0; position < 8; position++) begin
        select_next[position][client] = gmp_client[position] == 3'(client);
        mine[position]                = arriving[position] && select_next[position][client];
        if (mine[position]) begin
          last_bound_next[client] = type_bound[position];
        end
      end
      present_next[client] = (mine != 8'd0) && locked_next[client];
      kept_next[0][client] = count_late(mine);
      kept_next[1][client] = count_late(mine & ~removable);
      kept_next[2][client] = count_late(mine & ~removable & ~lead_idle);
    end
  end

  always_ff @(posedge clk) begin
    blk_select        <= select_next;
    blk_idle          <= type_idle;
    blk_first         <= first_next;
    blk_prior_bound   <= prior_bound_next;
    blk_same          <= same_next;
    blk_earlier       <= earlier_next;
    client_kept       <= kept_next;
    client_present    <= present_next;
    client_last_bound <= last_bound_next;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Blocks leave in their arrival positions
  assign blk_row    = lock_valid;
  assign blk_valid  = lock_deliver;
  assign blk_client = lock_client;
  assign blk_data   = lock_block;

  // client_locked is the lock that chose a row's delivery, shown one cycle
  // after the row. It keeps that timing, because the deskew control's pacing
  // and the flush on a lost lock (the lane reset latency at the ports) are
  // set by it, and the rate adapter's LOCK_SETTLE counts from it.
  always_ff @(posedge clk) begin
    if (!rst_n) client_locked <= '0;
    else        client_locked <= lock_flush ? 8'd0 : locked;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(blk_valid != 8'd0 && !blk_row))
        else $error("blocks outside a row");
      for (int position = 0; position < 8; position++) begin
        assert (!(blk_valid[position] && !locked[blk_client[position]]))
          else $error("block delivered for a client without block lock");
      end
    end
  end

endmodule
