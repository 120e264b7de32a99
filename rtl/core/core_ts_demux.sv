// ============================================================================
// core_ts_demux.sv  Overhead strip, Cm capture and chunk routing
// ============================================================================

module core_ts_demux (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  logical_valid,
  input  logic [9:0]            logical_index,
  input  logic [7:0][63:0]      logical_word,
  input  logic [7:0]            logical_data,
  input  logic [7:0]            logical_assigned,
  input  logic [7:0][2:0]       logical_client,
  input  logic                  logical_flush,

  input  logic [7:0]            slip,
  input  logic [7:0]            cfg_ts_clients,

  output logic [79:0][6:0]      cm_current,
  output logic                  cm_error,

  output logic                  demux_valid,
  output logic [7:0][63:0]      demux_word,
  output logic [7:0][2:0]       demux_client,
  output logic [7:0]            demux_second,
  output logic [7:0][3:0]       demux_source,
  output logic [7:0]            demux_prev2_bit,
  output logic [7:0][5:0]       demux_shift,
  output logic [7:0]            demux_complete,
  output logic [7:0]            demux_write,
  output logic [7:0]            demux_double,
  output logic [7:0][2:0]       demux_last,
  output logic [7:0]            demux_last2_bit,
  output logic                  demux_flush
);

  localparam int TS_COUNT  = 80;
  localparam int HALF_BITS = 33;

  // Count of the set bits of an 8-bit vector in a carry-save tree of full
  // adders, which has half the levels of a tree of pairwise adders
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] ones;
    logic [3:0] twos;
    logic [1:0] fours;
    logic       twos_sum;
    logic [3:0] total;
    ones[0]  = bits[0] ^ bits[1] ^ bits[2];
    twos[0]  = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    ones[1]  = bits[3] ^ bits[4] ^ bits[5];
    twos[1]  = (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]);
    ones[2]  = bits[6] ^ bits[7];
    twos[2]  = bits[6] & bits[7];
    total[0] = ones[0] ^ ones[1] ^ ones[2];
    twos[3]  = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
    twos_sum = twos[0] ^ twos[1] ^ twos[2];
    fours[0] = (twos[0] & twos[1]) | (twos[0] & twos[2]) | (twos[1] & twos[2]);
    total[1] = twos_sum ^ twos[3];
    fours[1] = twos_sum & twos[3];
    total[2] = fours[0] ^ fours[1];
    total[3] = fours[0] & fours[1];
    return total;
  endfunction

  // ==========================================================================
  // Cm capture and check
  // ==========================================================================

  logic [1:0]       overhead_set;
  logic             overhead_row;
  logic [31:0]      field_bad;

  always_comb begin
    overhead_set = 2'd0;
    overhead_row = 1'b0;
    if (logical_index == 10'd239) begin
      overhead_set = 2'd0;
      overhead_row = logical_valid;
    end else if (logical_index == 10'd478) begin
      overhead_set = 2'd1;
      overhead_row = logical_valid;
    end else if (logical_index == 10'd717) begin
      overhead_set = 2'd2;
      overhead_row = logical_valid;
    end
  end

  // Field q of logical lane L in overhead set k carries TS 32k + 4L + q.
  // Each field is judged from the word alone, so that the index compare
  // only gates the results.
  always_comb begin
    for (int field = 0; field < 32; field++) begin
      logic [15:0] value;
      value            = logical_word[field / 4][63 - 16 * (field % 4) -: 16];
      field_bad[field] = (value[7:0] != ~value[15:8]) || (value[15:8] > 8'd95);
    end
  end

  // Good fields go straight into the published table.  The deskew control
  // loads the table only when it builds row 0, which follows row 717 of the
  // frame that carried the fields.  A partly written table can reach only the
  // first frame after alignment, whose payload is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_current <= '0;
    end else begin
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        if (overhead_row && int'(overhead_set) == ts / 32 && !field_bad[ts % 32]) begin
          cm_current[ts] <= logical_word[(ts % 32) / 4][62 - 16 * (ts % 4) -: 7];
        end
      end
    end
  end

  // One cm_error pulse per bad field, spread over the cycles after the row.
  // The bad fields are counted in groups of eight ahead of the register.
  logic [3:0]      group_row;
  logic [3:0][3:0] group_errors;
  logic [3:0][3:0] group_errors_q;
  logic [5:0]      error_pending;

  // Set 2 carries TS 64 to 79 in fields 0 to 15 only
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_row[group]    = overhead_row && ((overhead_set != 2'd2) || (group < 2));
      group_errors[group] = group_row[group] ? count_ones(field_bad[8 * group +: 8]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_errors_q <= '0;
      error_pending  <= '0;
      cm_error       <= 1'b0;
    end else begin
      group_errors_q <= group_errors;
      cm_error       <= (error_pending != 6'd0);
      error_pending  <= error_pending - {5'd0, error_pending != 6'd0}
                      + {2'd0, group_errors_q[0]} + {2'd0, group_errors_q[1]}
                      + {2'd0, group_errors_q[2]} + {2'd0, group_errors_q[3]};
    end
  end

  // ==========================================================================
  // Chunk routing
  // ==========================================================================

  // Data chunks of assigned TSs are kept.  The tags already clear the data flag
  // on overhead rows, fixed stuff, GMP stuff and the first frame.  The order
  // of the chunks is worked out without the row valid, which only gates the
  // results that change state.
  logic [7:0]      chunk;
  logic [7:0][7:0] position_client;
  logic [7:0][7:0] same_client;
  logic [7:0][7:0] client_chunk;
  logic [7:0][2:0] rank;
  logic [7:0][2:0] prev;
  logic [7:0][2:0] prev2;
  logic [7:0][3:0] chunk_count;
  logic [7:0][3:0] count;
  logic [7:0][2:0] last;
  logic [7:0][2:0] last2;

  assign chunk = logical_data & logical_assigned;

  // Client of each position, decoded once to spare the input its fanout
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int client = 0; client < 8; client++) begin
        position_client[position][client] = (logical_client[position] == 3'(client));
      end
    end
  end

  // Rank and the two nearest earlier chunks of the same client
  always_comb begin
    same_client = '0;
    for (int position = 0; position < 8; position++) begin
      for (int earlier = 0; earlier < position; earlier++) begin
        same_client[position][earlier] = chunk[position] && chunk[earlier] &&
                                         (logical_client[position] == logical_client[earlier]);
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      rank[position]  = 3'(count_ones(same_client[position]));
      prev[position]  = '0;
      prev2[position] = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (same_client[position][earlier]) begin
          prev2[position] = prev[position];
          prev[position]  = 3'(earlier);
        end
      end
    end
  end

  // Chunk count and the last two chunks of each client
  always_comb begin
    for (int client = 0; client < 8; client++) begin
      last[client]  = '0;
      last2[client] = '0;
      for (int position = 0; position < 8; position++) begin
        client_chunk[client][position] = chunk[position] && position_client[position][client];
        if (client_chunk[client][position]) begin
          last2[client] = last[client];
          last[client]  = 3'(position);
        end
      end
      chunk_count[client] = count_ones(client_chunk[client]);
      count[client]       = logical_valid ? chunk_count[client] : 4'd0;
    end
  end

  // ==========================================================================
  // Block position
  // ==========================================================================

  // A client's open block has b bits (0..65) received before the row in this
  // stage.  Every 64-bit chunk moves b to b - 2 (mod 66), and a block ends
  // inside the chunk when b >= 2.  b is kept as its half and its low bit, so
  // the chunk steps are mod-33 steps of the half, and a slip (one bit later in
  // the stream) flips the low bit.  held_half and held_odd hold b after the
  // row in the next stage, before this cycle's slip.
  logic [7:0][5:0] held_half;
  logic [7:0]      held_odd;
  logic [7:0][5:0] next_half;
  logic [7:0]      next_odd;
  logic [7:0][5:0] shift;
  logic [7:0]      complete;

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      if (demux_flush) begin
        next_half[client] = '0;
        next_odd[client]  = 1'b0;
      end else begin
        next_half[client] = held_half[client];
        if (slip[client] && !held_odd[client]) begin
          next_half[client] = (held_half[client] == '0) ? 6'(HALF_BITS - 1) : held_half[client] - 6'd1;
        end
        next_odd[client] = held_odd[client] ^ slip[client];
      end
    end
  end

  // The chunk of rank r sees b - 2r.  It ends no block when that is 0 or 1,
  // and the block starts b - 2r - 2 bits above the chunk end (b - 2r + 64
  // after a wrap).
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [5:0] half;
      logic       odd;
      logic [6:0] offset;
      logic [6:0] offset_less;
      half = '0;
      odd  = 1'b0;
      for (int client = 0; client < 8; client++) begin
        half |= {6{position_client[position][client]}} & next_half[client];
        odd  |= position_client[position][client] & next_odd[client];
      end
      offset             = {1'b0, half} - {4'd0, rank[position]};
      offset_less        = {1'b0, half} - {4'd0, rank[position]} - 7'd1;
      shift[position]    = {offset[6] ? offset[4:0] : offset_less[4:0], odd};
      complete[position] = logical_valid && chunk[position] && (half != {3'd0, rank[position]});
    end
  end

  // A client with no TS in the map starts its next stream at b = 0, as after
  // a realign. Its chunks of the old map may still pass until row 0, and
  // their count is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_half <= '0;
      held_odd  <= '0;
    end else begin
      // A count of at most 8 that passes zero leaves the half at -8 to -1,
      // so its low three bits alone give the wrapped half of 25 to 32
      for (int client = 0; client < 8; client++) begin
        logic [6:0] half;
        half = {1'b0, next_half[client]} - {3'd0, chunk_count[client]};
        if (half[6]) half = 7'(HALF_BITS - 8) + {4'd0, half[2:0]};
        if (!cfg_ts_clients[client]) begin
          held_half[client] <= '0;
          held_odd[client]  <= 1'b0;
        end else begin
          held_half[client] <= logical_valid ? half[5:0] : next_half[client];
          held_odd[client]  <= next_odd[client];
        end
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demux_valid    <= 1'b0;
      demux_flush    <= 1'b0;
      demux_complete <= '0;
      demux_write    <= '0;
    end else begin
      demux_valid    <= logical_valid && !logical_flush;
      demux_flush    <= logical_flush;
      demux_complete <= complete;
      for (int client = 0; client < 8; client++) demux_write[client] <= (count[client] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    demux_word   <= logical_word;
    demux_client <= logical_client;
    demux_last   <= last;
    for (int position = 0; position < 8; position++) begin
      demux_source[position]    <= (rank[position] == 3'd0) ? {1'b0, logical_client[position]} : {1'b1, prev[position]};
      demux_second[position]    <= (rank[position] == 3'd1);
      demux_shift[position]     <= shift[position];
      demux_prev2_bit[position] <= logical_word[prev2[position]][0];
    end
    for (int client = 0; client < 8; client++) begin
      demux_double[client]    <= (chunk_count[client] > 4'd1);
      demux_last2_bit[client] <= logical_word[last2[client]][0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int client = 0; client < 8; client++) begin
        assert (held_half[client] < 6'(HALF_BITS))
          else $error("pending bit count out of range");
      end
    end
  end

endmodule
