// ============================================================================
// core_block_extractor.sv  Block lock and packed block output
// ============================================================================

module core_block_extractor (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  gmp_valid,
  input  logic [7:0][65:0]      gmp_block,
  input  logic [7:0]            gmp_complete,
  input  logic [7:0][2:0]       gmp_client,
  input  logic                  gmp_flush,

  output logic [7:0]            slip,

  output logic                  blk_row,
  output logic [7:0]            blk_valid,
  output logic [7:0][2:0]       blk_client,
  output logic [7:0][65:0]      blk_data,
  output logic [7:0]            client_locked
);

  localparam int LOCK_COUNT    = 64;
  localparam int WINDOW_BLOCKS = 64;
  localparam int WINDOW_ERRORS = 16;

  // Balanced count of the set bits of an 8-bit vector
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int i = 0; i < 4; i++) pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    for (int i = 0; i < 2; i++) quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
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

  assign ignore = slip | slip_shadow1 | slip_shadow2;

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
      if (lock_flush) locked_next[client] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lock_flush) begin
      locked       <= '0;
      blocks_left  <= {8{7'(LOCK_COUNT)}};
      errors_left  <= {8{5'(WINDOW_ERRORS)}};
      slip         <= '0;
      slip_shadow1 <= '0;
      slip_shadow2 <= '0;
    end else begin
      locked       <= locked_next;
      blocks_left  <= blocks_left_next;
      errors_left  <= errors_left_next;
      slip         <= slip_next;
      slip_shadow1 <= slip;
      slip_shadow2 <= slip_shadow1;
    end
  end

  // ==========================================================================
  // Output packing
  // ==========================================================================

  // Each delivered block moves down by the number of empty positions before
  // it, in steps of 1, 2 and 4.  Blocks never meet in this order.
  logic [7:0][68:0] packed_entry;
  logic [7:0]       packed_valid;

  always_comb begin
    logic [7:0][2:0]  gap;
    logic [7:0][68:0] entry;
    logic [7:0]       valid;
    logic [7:0][2:0]  move;

    for (int position = 0; position < 8; position++) begin
      gap[position] = '0;
      for (int earlier = 0; earlier < position; earlier++) gap[position] = gap[position] + 3'(!lock_deliver[earlier]);
      entry[position] = {lock_client[position], lock_block[position]};
    end
    valid = lock_deliver;
    move  = gap;

    for (int step = 0; step < 3; step++) begin
      logic [7:0][68:0] next_entry;
      logic [7:0]       next_valid;
      logic [7:0][2:0]  next_move;
      for (int position = 0; position < 8; position++) begin
        logic stay;
        logic arrive;
        stay   = valid[position] && !move[position][step];
        arrive = (position + (1 << step) < 8) && valid[(position + (1 << step)) % 8] && move[(position + (1 << step)) % 8][step];
        next_entry[position] = arrive ? entry[(position + (1 << step)) % 8] : entry[position];
        next_move[position]  = arrive ? move[(position + (1 << step)) % 8]  : move[position];
        next_valid[position] = arrive || stay;
      end
      entry = next_entry;
      valid = next_valid;
      move  = next_move;
    end

    packed_entry = entry;
    packed_valid = valid;
  end

  // client_locked is shown with the row's blocks for the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_row       <= 1'b0;
      blk_valid     <= '0;
      client_locked <= '0;
    end else begin
      blk_row       <= lock_valid;
      client_locked <= lock_flush ? 8'd0 : locked;
      blk_valid     <= packed_valid;
    end
  end

  // Empty slots carry zero
  always_ff @(posedge clk) begin
    for (int target = 0; target < 8; target++) begin
      if (packed_valid[target]) begin
        blk_data[target]   <= packed_entry[target][65:0];
        blk_client[target] <= packed_entry[target][68:66];
      end else begin
        blk_data[target]   <= '0;
        blk_client[target] <= '0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((blk_valid + 8'd1) & blk_valid) == 8'd0)
        else $error("blk_valid not packed from slot 0");
      assert (!(blk_valid != 8'd0 && !blk_row))
        else $error("blocks outside a row");
      for (int target = 0; target < 8; target++) begin
        assert (!(blk_valid[target] && !client_locked[blk_client[target]]))
          else $error("block delivered for a client without block lock");
      end
    end
  end

endmodule
