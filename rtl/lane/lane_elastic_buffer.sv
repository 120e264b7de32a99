// ============================================================================
// lane_elastic_buffer.sv  Lane to core elastic buffer
// ============================================================================

module lane_elastic_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_marker,
  input  logic        write_bip_error,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_marker,
  output logic        read_bip_error
);

  // ==========================================================================
  // Pointer code
  // ==========================================================================

  // Pointers count modulo 2*DEPTH. The plain reflected Gray code changes one
  // bit at the wrap only when the count is a power of two, so the pointers
  // use the middle 2*DEPTH codes of the next power of two instead. The two
  // ends of that span mirror each other and differ in the top bit alone.
  localparam int COUNT       = 2 * DEPTH;
  localparam int PTR_BITS    = $clog2(COUNT);
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int GRAY_OFFSET = (1 << (PTR_BITS - 1)) - DEPTH;

  if ((DEPTH % 2) != 0 || DEPTH < 12 || DEPTH > 24) begin : g_depth_check
    $error("elastic buffer depth must be even and within 12 to 24");
  end

  typedef logic [PTR_BITS-1:0]   pointer_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic pointer_t to_gray(input logic lap, input index_t index);
    pointer_t code;
    code = pointer_t'(index) + pointer_t'(GRAY_OFFSET);
    if (lap) begin
      code = code + pointer_t'(DEPTH);
    end
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t code;
    code[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      code[bit_index] = code[bit_index+1] ^ gray[bit_index];
    end
    return code - pointer_t'(GRAY_OFFSET);
  endfunction

  // Both pointers and both synchronizers reset to the code of count zero
  localparam pointer_t GRAY_ZERO = to_gray(1'b0, '0);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [DEPTH-1:0][65:0] entry_data;
  logic [DEPTH-1:0]       entry_load;
  logic [65:0]            write_entry;
  logic                   write_lap;
  index_t                 write_index;
  logic                   buffer_full;
  logic                   write_now;

  assign write_entry = {write_bip_error, write_marker, write_data};
  assign write_now   = write_valid && !buffer_full;

  // Clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry_q;

    assign entry_load[entry] = write_now && (write_index == index_t'(entry));

    cell_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry_data[entry] = entry_q;
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  pointer_t write_gray;
  pointer_t read_gray;
  pointer_t read_gray_sync;
  pointer_t read_count_seen;
  logic     read_lap_seen;
  index_t   read_index_seen;
  logic     write_lap_next;
  index_t   write_index_next;

  always_comb begin
    write_lap_next   = write_lap;
    write_index_next = write_index + index_t'(1);
    if (write_index == index_t'(DEPTH - 1)) begin
      write_lap_next   = !write_lap;
      write_index_next = '0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_lap   <= 1'b0;
      write_index <= '0;
      write_gray  <= GRAY_ZERO;
    end else if (write_now) begin
      write_lap   <= write_lap_next;
      write_index <= write_index_next;
      write_gray  <= to_gray(write_lap_next, write_index_next);
    end
  end

  cell_sync2 #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (GRAY_ZERO)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Decoded read pointer, one cycle late, which only makes full pessimistic
  assign read_count_seen = from_gray(read_gray_sync);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_lap_seen   <= 1'b0;
      read_index_seen <= '0;
    end else if (read_count_seen >= pointer_t'(DEPTH)) begin
      read_lap_seen   <= 1'b1;
      read_index_seen <= index_t'(read_count_seen - pointer_t'(DEPTH));
    end else begin
      read_lap_seen   <= 1'b0;
      read_index_seen <= index_t'(read_count_seen);
    end
  end

  assign buffer_full = (write_index == read_index_seen) && (write_lap != read_lap_seen);

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  pointer_t    write_gray_sync;
  logic        read_lap;
  index_t      read_index;
  logic        read_lap_next;
  index_t      read_index_next;
  logic        buffer_empty;
  logic        read_now;
  logic        read_loaded;
  logic [65:0] read_entry;
  logic        marker_seen;

  cell_sync2 #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (GRAY_ZERO)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign buffer_empty = (read_gray == write_gray_sync);
  assign read_now     = !buffer_empty;

  always_comb begin
    read_lap_next   = read_lap;
    read_index_next = read_index + index_t'(1);
    if (read_index == index_t'(DEPTH - 1)) begin
      read_lap_next   = !read_lap;
      read_index_next = '0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_lap    <= 1'b0;
      read_index  <= '0;
      read_gray   <= GRAY_ZERO;
    end else if (read_now) begin
      read_lap    <= read_lap_next;
      read_index  <= read_index_next;
      read_gray   <= to_gray(read_lap_next, read_index_next);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The entry read is a crossing path held by a maximum delay, since the
  // entry was written at least two read clocks before its pointer is seen.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_loaded <= 1'b0;
    end else begin
      read_loaded <= read_now;
    end
  end

  always_ff @(posedge read_clk) begin
    read_entry <= entry_data[read_index];
  end

  // Words before the first marker after reset are dropped
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      marker_seen <= 1'b0;
    end else if (read_loaded && read_entry[64]) begin
      marker_seen <= 1'b1;
    end
  end

  assign read_valid     = read_loaded && (marker_seen || read_entry[64]);
  assign read_data      = read_entry[63:0];
  assign read_marker    = read_entry[64];
  assign read_bip_error = read_entry[65];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One bit per pointer step, no write when full
  pointer_t write_gray_step;
  pointer_t read_gray_step;

  assign write_gray_step = write_gray ^ to_gray(write_lap_next, write_index_next);
  assign read_gray_step  = read_gray ^ to_gray(read_lap_next, read_index_next);

  // A netlist simulation starts every flop at a random value, the reset
  // synchronizers included, so each side is checked only once its reset
  // has been seen. These flags load nothing else and are removed in
  // synthesis.
  logic write_reset_seen = 1'b0;
  logic read_reset_seen  = 1'b0;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_reset_seen <= 1'b1;
    end
  end

  always @(posedge write_clk) begin
    if (write_reset_seen && write_rst_n && write_now) begin
      write_gray_one_bit: assert ((write_gray_step != '0) && ((write_gray_step & (write_gray_step - pointer_t'(1))) == '0));
    end
  end

  always @(posedge read_clk) begin
    if (read_reset_seen && read_rst_n && read_now) begin
      read_gray_one_bit: assert ((read_gray_step != '0) && ((read_gray_step & (read_gray_step - pointer_t'(1))) == '0));
    end
  end

  always @(posedge write_clk) begin
    if (write_reset_seen && write_rst_n) begin
      no_overflow: assert (!(write_valid && buffer_full));
    end
  end

endmodule
