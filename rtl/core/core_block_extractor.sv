// ============================================================================
// core_block_extractor.sv  66b block gearbox, block lock and output
// ============================================================================

module core_block_extractor (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  gmp_valid,
  input  logic [7:0][63:0]      gmp_chunk,
  input  logic [7:0][64:0]      gmp_residual,
  input  logic [7:0]            gmp_complete,
  input  logic [7:0][5:0]       gmp_shift,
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

  // ==========================================================================
  // Block select
  // ==========================================================================

  // The block ending in chunk j is bits [shift+65:shift] of the client's last
  // 65 stream bits followed by the chunk.
  logic            shifted_valid;
  logic            shifted_flush;
  logic [7:0]      shifted_complete;
  logic [7:0]      shifted_header_ok;
  logic [7:0][2:0] shifted_client;
  logic [7:0][65:0] shifted_block;
  logic [7:0][65:0] block;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [128:0] stream;
      stream          = {gmp_residual[position], gmp_chunk[position]};
      block[position] = 66'(stream >> gmp_shift[position]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid    <= 1'b0;
      shifted_flush    <= 1'b0;
      shifted_complete <= '0;
    end else begin
      shifted_valid    <= gmp_valid;
      shifted_flush    <= gmp_flush;
      shifted_complete <= gmp_valid ? gmp_complete : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    shifted_client <= gmp_client;
    shifted_block  <= block;
    for (int position = 0; position < 8; position++) begin
      shifted_header_ok[position] <= block[position][65] ^ block[position][64];
    end
  end

  // ==========================================================================
  // Block lock
  // ==========================================================================

  // Headers are judged per row.  A slip reaches the bit position three rows
  // late, so the client's results are ignored for three cycles after it.
  logic [7:0]      locked;
  logic [7:0][6:0] good_count;
  logic [7:0][6:0] window_count;
  logic [7:0][4:0] window_errors;
  logic [7:0]      slip_shadow1;
  logic [7:0]      slip_shadow2;
  logic [7:0]      ignore;
  logic [7:0][3:0] row_blocks;
  logic [7:0][3:0] row_errors;

  assign ignore = slip | slip_shadow1 | slip_shadow2;

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      row_blocks[client] = '0;
      row_errors[client] = '0;
      for (int position = 0; position < 8; position++) begin
        if (shifted_complete[position] && shifted_client[position] == 3'(client)) begin
          row_blocks[client] = row_blocks[client] + 4'd1;
          if (!shifted_header_ok[position]) row_errors[client] = row_errors[client] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || shifted_flush) begin
      locked        <= '0;
      good_count    <= '0;
      window_count  <= '0;
      window_errors <= '0;
      slip          <= '0;
      slip_shadow1  <= '0;
      slip_shadow2  <= '0;
    end else begin
      slip_shadow1 <= slip;
      slip_shadow2 <= slip_shadow1;
      for (int client = 0; client < 8; client++) begin
        logic [7:0] blocks_sum;
        logic [5:0] errors_sum;
        blocks_sum = {1'b0, window_count[client]} + {4'd0, row_blocks[client]};
        errors_sum = {1'b0, window_errors[client]} + {2'd0, row_errors[client]};
        slip[client] <= 1'b0;
        if (!locked[client]) begin
          if (ignore[client] || row_blocks[client] == 4'd0) begin
            good_count[client] <= good_count[client];
          end else if (row_errors[client] != 4'd0) begin
            good_count[client] <= '0;
            slip[client]       <= 1'b1;
          end else if ({1'b0, good_count[client]} + {4'd0, row_blocks[client]} >= 8'(LOCK_COUNT)) begin
            locked[client]        <= 1'b1;
            good_count[client]    <= '0;
            window_count[client]  <= '0;
            window_errors[client] <= '0;
          end else begin
            good_count[client] <= good_count[client] + {3'd0, row_blocks[client]};
          end
        end else begin
          if (errors_sum >= 6'(WINDOW_ERRORS)) begin
            locked[client]     <= 1'b0;
            good_count[client] <= '0;
          end else if (blocks_sum >= 8'(WINDOW_BLOCKS)) begin
            window_count[client]  <= '0;
            window_errors[client] <= '0;
          end else begin
            window_count[client]  <= blocks_sum[6:0];
            window_errors[client] <= errors_sum[4:0];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output packing
  // ==========================================================================

  // A row's blocks are delivered when the client is locked at the start of the
  // row, and client_locked is shown with them for the same cycle.
  logic [7:0]      deliver;
  logic [7:0][2:0] slot;
  logic [7:0][7:0] slot_select;

  always_comb begin
    logic [2:0] next_slot;
    next_slot = '0;
    for (int position = 0; position < 8; position++) begin
      deliver[position] = shifted_complete[position] && locked[shifted_client[position]];
      slot[position]    = next_slot;
      next_slot         = next_slot + {2'd0, deliver[position]};
    end
    slot_select = '0;
    for (int target = 0; target < 8; target++) begin
      for (int position = target; position < 8; position++) begin
        slot_select[target][position] = deliver[position] && slot[position] == 3'(target);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_row       <= 1'b0;
      blk_valid     <= '0;
      client_locked <= '0;
    end else begin
      blk_row       <= shifted_valid;
      client_locked <= shifted_flush ? 8'd0 : locked;
      for (int target = 0; target < 8; target++) blk_valid[target] <= |slot_select[target];
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < 8; target++) begin
      logic [65:0] data;
      logic [2:0]  client;
      data   = '0;
      client = '0;
      for (int position = target; position < 8; position++) begin
        if (slot_select[target][position]) begin
          data   = data | shifted_block[position];
          client = client | shifted_client[position];
        end
      end
      blk_data[target]   <= data;
      blk_client[target] <= client;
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
