// ============================================================================
// lane_bip_check.sv  BIP-8 check of each lane frame
// ============================================================================

module lane_bip_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] word_in,
  input  logic        tracked_in,
  input  logic        marker_in,
  input  logic        write_in,
  output logic [63:0] word_out,
  output logic        marker_out,
  output logic        bip_error_out,
  output logic        write_out
);

  logic [63:0] frame_parity;
  logic        frame_complete;
  logic [7:0]  folded_parity;
  logic        bip_mismatch;

  // ==========================================================================
  // Frame parity
  // ==========================================================================

  // The marker opens a new frame, so the parity restarts from the marker
  // word itself. No check is made until one full frame has been summed.
  always_comb begin
    folded_parity = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      folded_parity = folded_parity ^ frame_parity[8*byte_index +: 8];
    end
  end

  assign bip_mismatch = frame_complete && (folded_parity != word_in[15:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_complete <= 1'b0;
      frame_parity   <= '0;
    end else if (!tracked_in) begin
      frame_complete <= 1'b0;
      frame_parity   <= '0;
    end else if (marker_in) begin
      frame_complete <= 1'b1;
      frame_parity   <= word_in;
    end else begin
      frame_parity   <= frame_parity ^ word_in;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_out    <= 1'b0;
      bip_error_out <= 1'b0;
      write_out     <= 1'b0;
    end else begin
      marker_out    <= marker_in;
      bip_error_out <= marker_in && bip_mismatch;
      write_out     <= write_in;
    end
  end

  always_ff @(posedge clk) begin
    word_out <= word_in;
  end

endmodule
