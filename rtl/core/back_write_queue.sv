// ============================================================================
// back_write_queue.sv  Write queue of one block buffer bank
// ============================================================================

module back_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [8:0]        stage_valid,
  input  logic [8:0][5:0]   stage_address,
  input  logic [8:0][65:0]  stage_block,
  output logic              write_enable,
  output logic [5:0]        write_address,
  output logic [65:0]       write_block,
  output logic [3:0]        load,
  output logic              drop
);

  // ==========================================================================
  // Queue registers
  // ==========================================================================

  // An entry in queue position e is written e + 1 cycles after it enters,
  // so DEPTH is the longest wait of any block.
  logic [DEPTH-1:0][5:0]   queue_address;
  logic [DEPTH-1:0][65:0]  queue_block;
  logic [3:0]              queue_count;

  // ==========================================================================
  // Staged blocks in item order
  // ==========================================================================

  logic [DEPTH:0][5:0]     packed_address;
  logic [DEPTH:0][65:0]    packed_block;
  logic [3:0]              stage_count;

  always_comb begin
    logic [3:0] rank;
    packed_address = '0;
    packed_block   = '0;
    stage_count    = '0;
    rank           = '0;
    for (int i = 0; i < 9; i++) begin
      for (int q = 0; q <= DEPTH; q++) begin
        if (stage_valid[i] && (rank == 4'(q))) begin
          packed_address[q] = stage_address[i];
          packed_block[q]   = stage_block[i];
        end
      end
      rank = rank + {3'd0, stage_valid[i]};
    end
    stage_count = rank;
  end

  // ==========================================================================
  // Candidates, oldest first
  // ==========================================================================

  logic [DEPTH:0][5:0]     candidate_address;
  logic [DEPTH:0][65:0]    candidate_block;
  logic [4:0]              total;

  always_comb begin
    for (int e = 0; e <= DEPTH; e++) begin
      candidate_address[e] = '0;
      candidate_block[e]   = '0;
      if (e < DEPTH && 4'(e) < queue_count) begin
        candidate_address[e] = queue_address[e];
        candidate_block[e]   = queue_block[e];
      end else begin
        for (int q = 0; q <= DEPTH; q++) begin
          if (4'(e) == queue_count + 4'(q)) begin
            candidate_address[e] = packed_address[q];
            candidate_block[e]   = packed_block[q];
          end
        end
      end
    end
  end

  assign total         = {1'b0, queue_count} + {1'b0, stage_count};
  assign write_enable  = (total != 5'd0);
  assign write_address = candidate_address[0];
  assign write_block   = candidate_block[0];
  assign drop          = total > 5'(DEPTH + 1);

  // ==========================================================================
  // Queue update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (total > 5'(DEPTH)) begin
      queue_count <= 4'(DEPTH);
    end else if (total != 5'd0) begin
      queue_count <= 4'(total - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      queue_address[e] <= candidate_address[e+1];
      queue_block[e]   <= candidate_block[e+1];
    end
  end

  assign load = queue_count;

endmodule
