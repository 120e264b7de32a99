// ============================================================================
// lane_word_aligner.sv  Marker search and barrel shift
// ============================================================================

module lane_word_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rx_data,
  input  logic        hunting,
  output logic [63:0] aligned_word,
  output logic        candidate
);

  localparam logic [31:0] FAS = 32'hF6F6_2828;

  // ==========================================================================
  // Input register and word delay line
  // ==========================================================================

  // Bit 63 of each word is first in time, so the older word sits on the left
  // of every 128-bit window. Each search stage looks at the window one word
  // later in the delay line.
  logic [63:0] rx_word;
  logic [63:0] delay_1;
  logic [63:0] delay_2;
  logic [63:0] delay_3;
  logic [63:0] delay_4;

  always_ff @(posedge clk) begin
    rx_word <= rx_data;
    delay_1 <= rx_word;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
    delay_4 <= delay_3;
  end

  // ==========================================================================
  // Stage A: compare at all 64 offsets
  // ==========================================================================

  logic [127:0] search_window;
  logic [63:0]  offset_hit;
  logic [63:0]  hit_a;

  assign search_window = {delay_1, rx_word};

  always_comb begin
    for (int offset = 0; offset < 64; offset++) begin
      offset_hit[offset] = (search_window[127-offset -: 32] == FAS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_a <= '0;
    end else begin
      hit_a <= offset_hit;
    end
  end

  // ==========================================================================
  // Stage B: lowest hit offset
  // ==========================================================================

  // Binary tree in heap order: node n has children 2n+1 and 2n+2, and the
  // leaves 63 to 126 hold offsets 0 to 63. The left child wins a tie.
  logic [126:0]      node_found;
  logic [126:0][5:0] node_offset;
  logic              hit_found_b;
  logic [5:0]        hit_offset_b;

  always_comb begin
    for (int leaf = 0; leaf < 64; leaf++) begin
      node_found[63+leaf]  = hit_a[leaf];
      node_offset[63+leaf] = 6'(leaf);
    end
    for (int node = 62; node >= 0; node--) begin
      node_found[node] = node_found[2*node+1] | node_found[2*node+2];
      if (node_found[2*node+1]) begin
        node_offset[node] = node_offset[2*node+1];
      end else begin
        node_offset[node] = node_offset[2*node+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_found_b  <= 1'b0;
      hit_offset_b <= '0;
    end else begin
      hit_found_b  <= node_found[0];
      hit_offset_b <= node_offset[0];
    end
  end

  // ==========================================================================
  // Stage C: offset update
  // ==========================================================================

  // One hit is taken per hunt. The flag holds off later hits until the
  // marker lock has seen the candidate and left the hunt state.
  logic       hit_taken;
  logic       take_hit;
  logic [5:0] offset;
  logic       candidate_c;

  assign take_hit = hunting && !hit_taken && hit_found_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_taken   <= 1'b0;
      offset      <= '0;
      candidate_c <= 1'b0;
    end else begin
      hit_taken   <= hunting && (hit_taken || take_hit);
      candidate_c <= take_hit;
      if (take_hit) begin
        offset <= hit_offset_b;
      end
    end
  end

  // ==========================================================================
  // Stage D: barrel shift
  // ==========================================================================

  logic [127:0] shift_window;
  logic [63:0]  barrel_word;

  assign shift_window = {delay_4, delay_3};
  assign barrel_word  = 64'((shift_window << offset) >> 64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= candidate_c;
    end
  end

  always_ff @(posedge clk) begin
    aligned_word <= barrel_word;
  end

endmodule
