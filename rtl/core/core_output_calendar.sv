// ============================================================================
// core_output_calendar.sv  FlexE calendar phase, buffer reads, output
// ============================================================================

module core_output_calendar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flexe_cal_start,

  input  logic [79:0][3:0]  slot_client,
  input  logic [7:0]        client_running,
  input  logic              cal_active,

  output logic              read_enable,
  output logic [5:0]        read_row,
  input  logic [4:0][65:0]  read_block,
  input  logic [4:0]        read_alloc,
  input  logic [4:0]        read_written,

  output logic [3:0]        read_phase,
  output logic [3:0]        read_period,
  output logic              read_last,
  output logic              aligned,
  output logic              realign,

  output logic [4:0]        report_delivered,
  output logic [4:0]        report_empty,
  output logic [4:0][2:0]   report_client,

  output logic [329:0]      flexe_data,
  output logic              flexe_valid,
  output logic              flexe_cal_sel
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [65:0] ERROR_BLOCK = {2'b10, 8'h1E, {8{7'h1E}}};

  // ==========================================================================
  // Phase and period
  // ==========================================================================

  logic        cal_start_q;
  logic [3:0]  phase;
  logic [3:0]  period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_start_q <= 1'b0;
      phase       <= '0;
      period      <= '0;
      aligned     <= 1'b0;
      realign     <= 1'b0;
    end else begin
      cal_start_q <= flexe_cal_start;
      realign     <= cal_start_q && aligned && (phase != 4'd15);
      period      <= period + {3'd0, cal_start_q || (phase == 4'd15)};
      if (cal_start_q) begin
        phase   <= '0;
        aligned <= 1'b1;
      end else begin
        phase   <= phase + 4'd1;
      end
    end
  end

  assign read_phase  = phase;
  assign read_period = period;

  // Last phase of the period, registered for the rate adapter's loads
  always_ff @(posedge clk) begin
    if (!rst_n) read_last <= 1'b0;
    else        read_last <= !cal_start_q && (phase == 4'd14);
  end

  // ==========================================================================
  // Read request
  // ==========================================================================

  // Group g at visit V reads address 4g + (V mod 4) in all five banks
  assign read_enable = aligned;
  assign read_row    = {phase, period[1:0]};

  logic              output_aligned;
  logic              output_cal;
  logic [4:0]        output_running;
  logic [4:0][2:0]   output_client;
  logic [15:0][19:0] group_client;
  logic [4:0][3:0]   phase_client;

  // Slot 5g+p is entry p of group g
  assign group_client = slot_client;
  assign phase_client = group_client[phase];

  // The rate adapter clears client_running a cycle after realign, so the
  // group read with realign, the first group 0 of the new phase, is taken as
  // flushed here. Its row no longer matches its visit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_aligned <= 1'b0;
      output_cal     <= 1'b0;
      output_running <= '0;
      output_client  <= '0;
    end else begin
      output_aligned <= aligned;
      output_cal     <= cal_active;
      for (int p = 0; p < 5; p++) begin
        output_client[p]  <= phase_client[p][2:0];
        output_running[p] <= aligned
                          && !realign
                          && phase_client[p][3]
                          && client_running[phase_client[p][2:0]];
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [4:0]  entry_ready;

  assign entry_ready      = output_running & read_alloc & read_written;
  assign report_delivered = entry_ready;
  assign report_empty     = output_running & ~read_alloc;
  assign report_client    = output_client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flexe_valid   <= 1'b0;
      flexe_cal_sel <= 1'b0;
      flexe_data    <= {5{ERROR_BLOCK}};
    end else begin
      flexe_valid   <= output_aligned;
      // The active calendar is kept through a core reset, so it is shown
      // only from the cycle in which flexe_valid rises
      flexe_cal_sel <= output_cal && output_aligned;
      for (int p = 0; p < 5; p++) begin
        flexe_data[66 * p +: 66] <= entry_ready[p] ? read_block[p] : ERROR_BLOCK;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No slot of a running client is read before its block is written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 5; p++) begin
        assert (!(output_running[p] && read_alloc[p] && !read_written[p]))
          else $error("slot %0d of client %0d read before its block was written",
                      p, output_client[p]);
      end
    end
  end

endmodule
