// ============================================================================
// back_place_window.sv  Next placement positions of one client
// ============================================================================

module back_place_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [3:0]       advance,
  input  logic [6:0]       list_base,
  input  logic [6:0]       list_size,
  input  logic [3:0]       start_visit,
  output logic [8:0][6:0]  entry_index,
  output logic [8:0]       entry_wrap,
  output logic [8:0]       entry_error,
  output logic [3:0]       visit
);

  // ==========================================================================
  // Window registers
  // ==========================================================================

  // Entry r holds the list position of the client's r-th next block. Entry 9
  // only feeds the pointer update (eight blocks and one inserted idle).
  logic [9:0][6:0]  relative;
  logic [9:0]       wrap;
  logic [8:0]       error;

  logic [6:0]       pointer;
  logic [3:0]       visit_next;
  logic [9:0][6:0]  relative_next;
  logic [9:0]       wrap_next;
  logic [8:0]       error_next;
  logic [8:0][6:0]  index_next;

  // ==========================================================================
  // Pointer update
  // ==========================================================================

  always_comb begin
    if (restart) begin
      pointer    = '0;
      visit_next = start_visit;
    end else begin
      pointer    = relative[advance];
      visit_next = visit + {3'd0, wrap[advance]};
    end
  end

  always_comb begin
    for (int r = 0; r < 10; r++) begin
      logic [7:0] sum;
      sum = {1'b0, pointer} + 8'(r);
      if (sum >= {1'b0, list_size}) begin
        relative_next[r] = 7'(sum - {1'b0, list_size});
        wrap_next[r]     = 1'b1;
      end else begin
        relative_next[r] = sum[6:0];
        wrap_next[r]     = 1'b0;
      end
    end

    // More than one wrap in a row means the client got more blocks than slots
    for (int r = 0; r < 9; r++) begin
      index_next[r] = list_base + relative_next[r];
      error_next[r] = (list_size == 7'd0) || (relative_next[r] >= list_size);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relative    <= '0;
      wrap        <= '0;
      error       <= '1;
      entry_index <= '0;
      visit       <= '0;
    end else begin
      relative    <= relative_next;
      wrap        <= wrap_next;
      error       <= error_next;
      entry_index <= index_next;
      visit       <= visit_next;
    end
  end

  assign entry_wrap  = wrap[8:0];
  assign entry_error = error;

endmodule
