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

  output logic [79:0][6:0]      cm_current,
  output logic                  cm_error,

  output logic                  demux_valid,
  output logic [7:0][63:0]      demux_word,
  output logic [7:0]            demux_keep,
  output logic [7:0][2:0]       demux_client,
  output logic [7:0][2:0]       demux_rank,
  output logic [7:0][7:0]       demux_prev_select,
  output logic [7:0][7:0]       demux_prev2_select,
  output logic [7:0][3:0]       demux_count,
  output logic [7:0][7:0]       demux_last_select,
  output logic [7:0][7:0]       demux_last2_select,
  output logic                  demux_flush
);

  localparam int TS_COUNT = 80;

  // ==========================================================================
  // Cm capture and check
  // ==========================================================================

  logic [79:0][6:0] cm_next;
  logic [1:0]       overhead_set;
  logic             overhead_row;
  logic [31:0]      field_error;
  logic [31:0]      field_error_q;
  logic             table_complete;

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

  // Field q of logical lane L in overhead set k carries TS 32k + 4L + q
  always_comb begin
    for (int field = 0; field < 32; field++) begin
      logic [15:0] value;
      int          ts;
      value              = logical_word[field / 4][63 - 16 * (field % 4) -: 16];
      ts                 = 32 * int'(overhead_set) + field;
      field_error[field] = overhead_row && (ts < TS_COUNT) &&
                           ((value[7:0] != ~value[15:8]) || (value[15:8] > 8'd95));
    end
  end

  // The table for frame f+1 is complete once row 717 of frame f is captured.
  // It is published then, well before the deskew control reloads its TS ring
  // at the next row 0, so the reload needs no wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_next        <= '0;
      cm_current     <= '0;
      table_complete <= 1'b0;
    end else begin
      table_complete <= overhead_row && overhead_set == 2'd2;
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        if (overhead_row && int'(overhead_set) == ts / 32 && !field_error[ts % 32]) begin
          cm_next[ts] <= logical_word[(ts % 32) / 4][62 - 16 * (ts % 4) -: 7];
        end
      end
      if (table_complete) cm_current <= cm_next;
    end
  end

  // One cm_error pulse per bad field, spread over the cycles after the row
  logic [5:0] error_count;
  logic [5:0] error_pending;

  always_comb begin
    error_count = '0;
    for (int field = 0; field < 32; field++) error_count = error_count + {5'd0, field_error_q[field]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_error_q <= '0;
      error_pending <= '0;
      cm_error      <= 1'b0;
    end else begin
      field_error_q <= field_error;
      cm_error      <= (error_pending != 6'd0);
      error_pending <= error_pending - {5'd0, error_pending != 6'd0} + error_count;
    end
  end

  // ==========================================================================
  // Chunk routing
  // ==========================================================================

  // Data chunks of assigned TSs are kept.  The tags already clear the data flag
  // on overhead rows, fixed stuff, GMP stuff and the first frame.
  logic [7:0]      keep;
  logic [7:0][7:0] same_client;
  logic [7:0][2:0] rank;
  logic [7:0][7:0] prev_select;
  logic [7:0][7:0] prev2_select;
  logic [7:0][7:0] client_chunk;
  logic [7:0][3:0] count;
  logic [7:0][7:0] last_select;
  logic [7:0][7:0] last2_select;

  assign keep = logical_valid ? (logical_data & logical_assigned) : 8'd0;

  // Earlier chunks of the same client
  always_comb begin
    same_client = '0;
    for (int position = 0; position < 8; position++) begin
      for (int earlier = 0; earlier < position; earlier++) begin
        same_client[position][earlier] = keep[position] && keep[earlier] &&
                                         (logical_client[position] == logical_client[earlier]);
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [2:0] seen;
      rank[position]         = '0;
      prev_select[position]  = '0;
      prev2_select[position] = '0;
      seen                   = '0;
      for (int earlier = 7; earlier >= 0; earlier--) begin
        if (same_client[position][earlier]) begin
          if (seen == 3'd0) prev_select[position][earlier]  = 1'b1;
          if (seen == 3'd1) prev2_select[position][earlier] = 1'b1;
          seen = seen + 3'd1;
        end
      end
      rank[position] = seen;
    end
  end

  // Last two chunks of each client, for the client history
  always_comb begin
    for (int client = 0; client < 8; client++) begin
      for (int position = 0; position < 8; position++) begin
        client_chunk[client][position] = keep[position] && (logical_client[position] == 3'(client));
      end
    end
  end

  always_comb begin
    for (int client = 0; client < 8; client++) begin
      logic [3:0] seen;
      last_select[client]  = '0;
      last2_select[client] = '0;
      seen                 = '0;
      for (int position = 7; position >= 0; position--) begin
        if (client_chunk[client][position]) begin
          if (seen == 4'd0) last_select[client][position]  = 1'b1;
          if (seen == 4'd1) last2_select[client][position] = 1'b1;
          seen = seen + 4'd1;
        end
      end
      count[client] = seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demux_valid <= 1'b0;
      demux_flush <= 1'b0;
      demux_keep  <= '0;
      demux_count <= '0;
    end else begin
      demux_valid <= logical_valid && !logical_flush;
      demux_flush <= logical_flush;
      demux_keep  <= keep;
      demux_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    demux_word         <= logical_word;
    demux_client       <= logical_client;
    demux_rank         <= rank;
    demux_prev_select  <= prev_select;
    demux_prev2_select <= prev2_select;
    demux_last_select  <= last_select;
    demux_last2_select <= last2_select;
  end

endmodule
