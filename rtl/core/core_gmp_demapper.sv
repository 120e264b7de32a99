// ============================================================================
// core_gmp_demapper.sv  Per-client history and 66b block select
// ============================================================================

module core_gmp_demapper (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  demux_valid,
  input  logic [7:0][63:0]      demux_word,
  input  logic [7:0][2:0]       demux_client,
  input  logic [7:0]            demux_second,
  input  logic [7:0][3:0]       demux_source,
  input  logic [7:0]            demux_prev2_bit,
  input  logic [7:0][5:0]       demux_shift,
  input  logic [7:0]            demux_complete,
  input  logic [7:0]            demux_write,
  input  logic [7:0]            demux_double,
  input  logic [7:0][2:0]       demux_last,
  input  logic [7:0]            demux_last2_bit,
  input  logic                  demux_flush,
  input  logic [7:0]            cfg_ts_clients,

  output logic                  gmp_valid,
  output logic [7:0][65:0]      gmp_block,
  output logic [7:0]            gmp_complete,
  output logic [7:0][2:0]       gmp_client,
  output logic                  gmp_flush
);

  function automatic logic [63:0] pick_word(input logic [7:0][63:0] word, input logic [2:0] select);
    logic [3:0][63:0] level1;
    logic [1:0][63:0] level2;
    for (int i = 0; i < 4; i++) level1[i] = select[0] ? word[2 * i + 1] : word[2 * i];
    for (int i = 0; i < 2; i++) level2[i] = select[1] ? level1[2 * i + 1] : level1[2 * i];
    return select[2] ? level2[1] : level2[0];
  endfunction

  // ==========================================================================
  // Client history
  // ==========================================================================

  // The client's last 65 stream bits: one bit of the chunk before last, then
  // the last chunk
  logic [7:0][64:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n || demux_flush) begin
      history <= '0;
    end else begin
      for (int client = 0; client < 8; client++) begin
        if (!cfg_ts_clients[client]) begin
          history[client] <= '0;
        end else if (demux_write[client]) begin
          history[client][63:0] <= pick_word(demux_word, demux_last[client]);
          if (demux_double[client]) history[client][64] <= demux_last2_bit[client];
          else                      history[client][64] <= history[client][0];
        end
      end
    end
  end

  // ==========================================================================
  // Residual of each chunk position
  // ==========================================================================

  // The residual of a chunk is the client's history for its first chunk in the
  // row (source 0..7, the client) and an earlier chunk of the row otherwise
  // (source 8 + position).  The select is pruned to the earlier positions.
  // Both candidates and the residual are kept as nets, because synthesis
  // otherwise copies the select trees into the funnel stages.
  (* keep *) logic [7:0][1:0][63:0] candidate;
  (* keep *) logic [7:0][64:0]      residual;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [15:0][63:0] source;
      logic [7:0][63:0]  level1;
      logic [3:0][63:0]  level2;
      logic [3:0]        select;

      select = demux_source[position];
      for (int entry = 0; entry < 8; entry++) begin
        source[entry]     = history[entry][63:0];
        source[8 + entry] = demux_word[entry];
      end
      for (int i = 0; i < 8; i++) begin
        level1[i] = ((i < 4 || 2 * i - 7 < position) && select[0]) ? source[2 * i + 1] : source[2 * i];
      end
      for (int i = 0; i < 4; i++) begin
        level2[i] = ((i < 2 || 4 * i - 6 < position) && select[1]) ? level1[2 * i + 1] : level1[2 * i];
      end
      for (int i = 0; i < 2; i++) begin
        candidate[position][i] = ((i < 1 || 4 < position) && select[2]) ? level2[2 * i + 1] : level2[2 * i];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [64:0] client_history;
      logic        from_row;

      from_row                 = position > 0 && demux_source[position][3];
      residual[position][63:0] = from_row ? candidate[position][1] : candidate[position][0];

      client_history = history[demux_client[position]];
      if (!demux_source[position][3])  residual[position][64] = client_history[64];
      else if (demux_second[position]) residual[position][64] = client_history[0];
      else                             residual[position][64] = demux_prev2_bit[position];
    end
  end

  // ==========================================================================
  // Block of each chunk position
  // ==========================================================================

  // The block ending in the chunk is bits [shift+65:shift] of the residual
  // followed by the chunk.  The shift is applied from its top bit down, which
  // keeps each mux level only as wide as needed.
  logic [7:0][65:0] block;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [128:0] stream;
      logic [96:0]  shift32;
      logic [80:0]  shift16;
      logic [72:0]  shift8;
      logic [68:0]  shift4;
      logic [66:0]  shift2;
      logic [5:0]   shift;

      stream          = {residual[position], demux_word[position]};
      shift           = demux_shift[position];
      shift32         = shift[5] ? stream[128:32] : stream[96:0];
      shift16         = shift[4] ? shift32[96:16] : shift32[80:0];
      shift8          = shift[3] ? shift16[80:8]  : shift16[72:0];
      shift4          = shift[2] ? shift8[72:4]   : shift8[68:0];
      shift2          = shift[1] ? shift4[68:2]   : shift4[66:0];
      block[position] = shift[0] ? shift2[66:1]   : shift2[65:0];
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
      gmp_valid    <= demux_valid;
      gmp_flush    <= demux_flush;
      gmp_complete <= demux_complete;
    end
  end

  always_ff @(posedge clk) begin
    gmp_block  <= block;
    gmp_client <= demux_client;
  end

endmodule
