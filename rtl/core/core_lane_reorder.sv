// ============================================================================
// core_lane_reorder.sv  Logical lane crossbar and marker check
// ============================================================================

module core_lane_reorder (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0][63:0]      dsk_rdata,
  input  logic                  dsk_realign,

  input  logic                  row_valid,
  input  logic [9:0]            row_index,
  input  logic                  row_frame_first,
  input  logic [7:0][6:0]       row_ts,
  input  logic [7:0]            row_data,
  input  logic [7:0]            row_assigned,
  input  logic [7:0][2:0]       row_client,

  output logic                  logical_valid,
  output logic [9:0]            logical_index,
  output logic [7:0][63:0]      logical_word,
  output logic [7:0]            logical_data,
  output logic [7:0]            logical_assigned,
  output logic [7:0][2:0]       logical_client,
  output logic                  logical_flush,
  output logic                  align_error
);

  localparam logic [31:0] FAS = 32'hF6F6_2828;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // dsk_rdata crosses from the partitions unregistered, so it is captured here
  // before any logic. The marker-row flags come from the tags only.
  logic                 in_valid;
  logic                 in_marker_row;
  logic                 in_session_start;
  logic [9:0]           in_index;
  logic                 in_first;
  logic [7:0][63:0]     in_word;
  logic [7:0][6:0]      in_ts;
  logic [7:0]           in_data;
  logic [7:0]           in_assigned;
  logic [7:0][2:0]      in_client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      in_marker_row    <= 1'b0;
      in_session_start <= 1'b0;
    end else begin
      in_valid         <= row_valid;
      in_marker_row    <= row_valid && (row_index == 10'd0);
      in_session_start <= row_valid && (row_index == 10'd0) && row_frame_first;
    end
  end

  always_ff @(posedge clk) begin
    in_index    <= row_index;
    in_first    <= row_frame_first;
    in_word     <= dsk_rdata;
    in_ts       <= row_ts;
    in_data     <= row_data;
    in_assigned <= row_assigned;
    in_client   <= row_client;
  end

  // ==========================================================================
  // Marker check
  // ==========================================================================

  logic            dropping;
  logic [7:0][2:0] lane_number;
  logic [7:0][1:0] fas_misses;
  logic [7:0]      fas_bad;
  logic            markers_ok;
  logic [7:0]      number_seen;

  // A locked lane writes the word at its marker position as a marker whatever
  // its FAS, and loses lock on the fourth bad one in a row. A bad FAS is
  // therefore tolerated three times in a row, and a fourth one on a lane
  // that still reads as locked means its words are out of place.
  always_comb begin
    markers_ok  = 1'b1;
    number_seen = '0;
    for (int lane = 0; lane < 8; lane++) begin
      fas_bad[lane] = in_word[lane][63:32] != FAS;
      if (!in_session_start && fas_bad[lane] && fas_misses[lane] == 2'd3) markers_ok = 1'b0;
      if (in_word[lane][31:24] != in_word[0][31:24]) markers_ok = 1'b0;
      if (!in_session_start && in_word[lane][18:16] != lane_number[lane]) markers_ok = 1'b0;
      number_seen[in_word[lane][18:16]] = 1'b1;
    end
    if (number_seen != 8'hff) markers_ok = 1'b0;
  end

  logic check_row;
  logic check_fail;

  assign check_row  = in_marker_row && (in_session_start || !dropping);
  assign check_fail = check_row && !markers_ok;

  // Rows behind a failed marker or a realign are dropped until the next
  // session's first marker row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping      <= 1'b1;
      align_error   <= 1'b0;
      lane_number   <= '0;
      fas_misses    <= '0;
    end else begin
      align_error   <= check_fail;
      if (check_fail || dsk_realign) begin
        dropping <= 1'b1;
      end else if (in_session_start) begin
        dropping <= 1'b0;
      end
      if (in_session_start && markers_ok && !dsk_realign) begin
        for (int lane = 0; lane < 8; lane++) lane_number[lane] <= in_word[lane][18:16];
      end
      if (check_row) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (!fas_bad[lane])        fas_misses[lane] <= 2'd0;
          else if (in_session_start) fas_misses[lane] <= 2'd1;
          else                       fas_misses[lane] <= fas_misses[lane] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  // The words are sorted by their lane numbers in an odd-even merge network of
  // 19 compare-exchange steps in six layers.  The settings depend only on the
  // stored lane numbers, so they are worked out in two register stages and are
  // ready two cycles after the session's first marker row.  The first frame
  // carries no data and its first Cm row is row 239, so no row that is used
  // sees the old settings.
  localparam int STEPS = 19;
  localparam int SPLIT = 10;

  localparam int STEP_LOW  [STEPS] = '{0, 2, 4, 6, 0, 1, 4, 5, 1, 5, 0, 1, 2, 3, 2, 3, 1, 3, 5};
  localparam int STEP_HIGH [STEPS] = '{1, 3, 5, 7, 2, 3, 6, 7, 2, 6, 4, 5, 6, 7, 4, 5, 2, 4, 6};

  logic [7:0][2:0]  split_key;
  logic [STEPS-1:0] exchange;

  // Exchange settings, layers 1 to 3 and 4 to 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_key <= '0;
      exchange  <= '0;
    end else begin
      logic [7:0][2:0] key;
      key = lane_number;
      for (int step = 0; step < SPLIT; step++) begin
        exchange[step] <= (key[STEP_LOW[step]] > key[STEP_HIGH[step]]);
        if (key[STEP_LOW[step]] > key[STEP_HIGH[step]]) begin
          {key[STEP_LOW[step]], key[STEP_HIGH[step]]} = {key[STEP_HIGH[step]], key[STEP_LOW[step]]};
        end
      end
      split_key <= key;

      key = split_key;
      for (int step = SPLIT; step < STEPS; step++) begin
        exchange[step] <= (key[STEP_LOW[step]] > key[STEP_HIGH[step]]);
        if (key[STEP_LOW[step]] > key[STEP_HIGH[step]]) begin
          {key[STEP_LOW[step]], key[STEP_HIGH[step]]} = {key[STEP_HIGH[step]], key[STEP_LOW[step]]};
        end
      end
    end
  end

  // The settings are static while aligned, so the crossbar is left unregistered
  // and shares the TS demux stage.  logical_valid leaves out the long marker
  // check, because a marker row carries no data chunk.
  assign logical_valid    = in_valid && (in_session_start || !dropping) && !dsk_realign;
  assign logical_flush    = check_fail || dsk_realign;
  assign logical_index    = in_index;
  assign logical_data     = in_data;
  assign logical_assigned = in_assigned;
  assign logical_client   = in_client;

  always_comb begin
    logical_word = in_word;
    for (int step = 0; step < STEPS; step++) begin
      if (exchange[step]) begin
        {logical_word[STEP_LOW[step]], logical_word[STEP_HIGH[step]]} =
          {logical_word[STEP_HIGH[step]], logical_word[STEP_LOW[step]]};
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (!(in_first && |(in_data & in_assigned)))
        else $error("first-frame row carries data chunks");
      for (int lane = 1; lane < 8; lane++) begin
        assert (!(in_assigned[lane] && in_assigned[lane - 1] &&
                  in_ts[lane] != ((in_ts[lane - 1] == 7'd79) ? 7'd0 : in_ts[lane - 1] + 7'd1)))
          else $error("TS numbers of adjacent chunks are not consecutive");
      end
    end
  end

endmodule
