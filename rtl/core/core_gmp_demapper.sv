// ============================================================================
// core_gmp_demapper.sv  Per-client chunk order and block position
// ============================================================================

module core_gmp_demapper (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  demux_valid,
  input  logic [7:0][63:0]      demux_word,
  input  logic [7:0]            demux_keep,
  input  logic [7:0][2:0]       demux_client,
  input  logic [7:0][2:0]       demux_rank,
  input  logic [7:0][7:0]       demux_prev_select,
  input  logic [7:0][7:0]       demux_prev2_select,
  input  logic [7:0][3:0]       demux_count,
  input  logic [7:0][7:0]       demux_last_select,
  input  logic [7:0][7:0]       demux_last2_select,
  input  logic                  demux_flush,

  input  logic [7:0]            slip,

  output logic                  gmp_valid,
  output logic [7:0][63:0]      gmp_chunk,
  output logic [7:0][64:0]      gmp_residual,
  output logic [7:0]            gmp_complete,
  output logic [7:0][5:0]       gmp_shift,
  output logic [7:0][2:0]       gmp_client,
  output logic                  gmp_flush
);

  localparam int BLOCK_BITS = 66;

  // ==========================================================================
  // Client state
  // ==========================================================================

  // history holds the client's last 65 stream bits (one bit of the chunk before
  // last, then the last chunk).  pending_bits counts the bits of the open block
  // already received (0..65).
  logic [7:0][64:0] history;
  logic [7:0][6:0]  pending_bits;

  // ==========================================================================
  // Residual of each chunk position
  // ==========================================================================

  logic [7:0][64:0] residual;
  logic [7:0][63:0] prev_word;
  logic [7:0]       prev2_bit;
  logic [7:0][64:0] client_history;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      prev_word[position] = '0;
      prev2_bit[position] = 1'b0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (demux_prev_select[position][earlier])  prev_word[position] = prev_word[position] | demux_word[earlier];
        if (demux_prev2_select[position][earlier]) prev2_bit[position] = prev2_bit[position] | demux_word[earlier][0];
      end
      client_history[position] = history[demux_client[position]];
      case (demux_rank[position])
        3'd0:    residual[position] = client_history[position];
        3'd1:    residual[position] = {client_history[position][0], prev_word[position]};
        default: residual[position] = {prev2_bit[position], prev_word[position]};
      endcase
    end
  end

  // ==========================================================================
  // Block end per position
  // ==========================================================================

  // Every 64-bit chunk moves the open block from b pending bits to b - 2
  // (mod 66), and a block ends inside the chunk when b >= 2.
  logic [7:0][6:0] position_bits;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic signed [8:0] offset;
      offset = $signed({2'b00, pending_bits[demux_client[position]]}) - $signed({5'b0, demux_rank[position], 1'b0});
      if (offset < 0) offset = offset + 9'sd66;
      position_bits[position] = offset[6:0];
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || demux_flush) begin
      history      <= '0;
      pending_bits <= '0;
    end else begin
      for (int client = 0; client < 8; client++) begin
        logic [63:0]       last_word;
        logic              last2_bit;
        logic signed [8:0] next_bits;
        last_word = '0;
        last2_bit = 1'b0;
        for (int position = 0; position < 8; position++) begin
          if (demux_last_select[client][position])  last_word = last_word | demux_word[position];
          if (demux_last2_select[client][position]) last2_bit = last2_bit | demux_word[position][0];
        end
        if (demux_count[client] == 4'd1)      history[client] <= {history[client][0], last_word};
        else if (demux_count[client] > 4'd1)  history[client] <= {last2_bit, last_word};

        // Slip moves the boundary one bit later in the stream
        next_bits = $signed({2'b00, pending_bits[client]}) - $signed({4'b0, demux_count[client], 1'b0})
                  - $signed({8'b0, slip[client]});
        if (next_bits < 0) next_bits = next_bits + 9'(BLOCK_BITS);
        pending_bits[client] <= next_bits[6:0];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gmp_valid    <= 1'b0;
      gmp_flush    <= 1'b0;
      gmp_complete <= '0;
    end else begin
      gmp_valid <= demux_valid;
      gmp_flush <= demux_flush;
      for (int position = 0; position < 8; position++) begin
        gmp_complete[position] <= demux_keep[position] && (position_bits[position] >= 7'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    gmp_chunk    <= demux_word;
    gmp_residual <= residual;
    gmp_client   <= demux_client;
    for (int position = 0; position < 8; position++) begin
      gmp_shift[position] <= 6'(position_bits[position] - 7'd2);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int client = 0; client < 8; client++) begin
        assert (pending_bits[client] < 7'(BLOCK_BITS))
          else $error("pending bit count out of range");
      end
    end
  end

endmodule
