// ============================================================================
// lane_marker_lock.sv  Lane marker lock and frame position
// ============================================================================

module lane_marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] word_in,
  input  logic        candidate,
  output logic        hunting,
  output logic        locked,
  output logic [63:0] word_out,
  output logic        tracked_out,
  output logic        marker_out,
  output logic        write_out
);

  localparam logic [31:0] FAS         = 32'hF6F6_2828;
  localparam int          FRAME_WORDS = 956;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } lock_state_t;

  lock_state_t state;
  lock_state_t state_next;
  logic [9:0]  word_index;
  logic [9:0]  word_index_next;
  logic [1:0]  good_count;
  logic [1:0]  good_count_next;
  logic [1:0]  bad_count;
  logic [1:0]  bad_count_next;
  logic        is_fas;
  logic        at_marker;
  logic        tracked;

  assign is_fas    = (word_in[63:32] == FAS);
  assign at_marker = (word_index == 10'd0);

  // ==========================================================================
  // Lock state machine
  // ==========================================================================

  // The candidate counts as the first good marker, so two more at 956-word
  // spacing give lock.
  always_comb begin
    state_next      = state;
    good_count_next = good_count;
    bad_count_next  = bad_count;

    if (word_index == 10'(FRAME_WORDS - 1)) begin
      word_index_next = '0;
    end else begin
      word_index_next = word_index + 10'd1;
    end

    case (state)
      HUNT: begin
        word_index_next = 10'd1;
        good_count_next = 2'd1;
        bad_count_next  = 2'd0;
        if (candidate && is_fas) begin
          state_next = VERIFY;
        end
      end

      VERIFY: begin
        if (at_marker) begin
          if (!is_fas) begin
            state_next = HUNT;
          end else if (good_count == 2'd2) begin
            state_next = LOCK;
          end else begin
            good_count_next = good_count + 2'd1;
          end
        end
      end

      LOCK: begin
        if (at_marker) begin
          if (is_fas) begin
            bad_count_next = 2'd0;
          end else if (bad_count == 2'd3) begin
            state_next = HUNT;
          end else begin
            bad_count_next = bad_count + 2'd1;
          end
        end
      end

      default: begin
        state_next = HUNT;
      end
    endcase

    if (!enable) begin
      state_next = HUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= HUNT;
      word_index <= '0;
      good_count <= '0;
      bad_count  <= '0;
    end else begin
      state      <= state_next;
      word_index <= word_index_next;
      good_count <= good_count_next;
      bad_count  <= bad_count_next;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A word is tracked when its frame position is known. The word that
  // completes lock is written, the marker that loses it is not.
  assign tracked = (state != HUNT) || (candidate && is_fas);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting     <= 1'b0;
      locked      <= 1'b0;
      tracked_out <= 1'b0;
      marker_out  <= 1'b0;
      write_out   <= 1'b0;
    end else begin
      hunting     <= enable && (state_next == HUNT);
      locked      <= (state_next == LOCK);
      tracked_out <= tracked && enable;
      marker_out  <= tracked && enable && ((state == HUNT) || at_marker);
      write_out   <= (state_next == LOCK);
    end
  end

  always_ff @(posedge clk) begin
    word_out <= word_in;
  end

endmodule
