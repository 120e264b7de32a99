// ============================================================================
// lane_deskew_write.sv  Deskew RAM addressing and marker parking
// ============================================================================

module lane_deskew_write #(
  parameter int READY_WORDS   = 1,
  parameter int BACKLOG_WORDS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_marker,
  input  logic        word_bip_error,

  input  logic        read_enable,
  input  logic        realign,

  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic [6:0]  ram_read_address,

  output logic        ready,
  output logic        backlog,
  output logic        parked,
  output logic [7:0]  parked_mfas,
  output logic        overflow,
  output logic        bip_error
);

  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [6:0] unread_count;
  logic       running;
  logic       ram_full;
  logic       has_word;

  // ==========================================================================
  // Write and read decisions
  // ==========================================================================

  logic       write_blocked;
  logic       write_now;
  logic       read_now;
  logic       start_running;
  logic       idle_after_realign;
  logic       park_now;
  logic       park_lost;
  logic       running_next;
  logic       parked_next;
  logic [6:0] write_address_next;
  logic [6:0] read_address_next;
  logic [6:0] unread_count_next;
  logic       has_word_next;
  logic       ready_level_next;
  logic       full_next;

  // A write that would reach the read address is dropped while running and
  // flags the overflow. While parked it would overwrite the marker, so the
  // lane unparks until the next marker.
  assign write_blocked = running && ram_full;
  assign write_now     = word_valid && !write_blocked;

  assign read_now           = read_enable && has_word && (parked || running) && !realign;
  assign start_running      = read_now && !running;
  assign idle_after_realign = !running || realign;
  assign park_now           = write_now && word_marker && idle_after_realign && !start_running;
  assign park_lost          = write_now && parked && !running && ram_full && !park_now && !start_running;

  always_comb begin
    running_next = running;
    parked_next  = parked;

    if (realign) begin
      running_next = 1'b0;
      parked_next  = 1'b0;
    end else if (start_running) begin
      running_next = 1'b1;
      parked_next  = 1'b0;
    end

    if (park_now) begin
      parked_next = 1'b1;
    end else if (park_lost) begin
      parked_next = 1'b0;
    end
  end

  always_comb begin
    write_address_next = write_address;
    if (write_now) begin
      write_address_next = write_address + 7'd1;
    end

    read_address_next = read_address;
    if (park_now) begin
      read_address_next = write_address;
    end else if (read_now) begin
      read_address_next = read_address + 7'd1;
    end
  end

  // Unread words and the flags derived from them. The flags are selected
  // from compares of the present count, which keeps the read strobe off
  // the adder path.
  always_comb begin
    unread_count_next = unread_count;
    has_word_next     = (unread_count != 7'd0);
    ready_level_next  = (int'(unread_count) >= READY_WORDS);
    full_next         = (unread_count == 7'd127);

    if (park_now) begin
      unread_count_next = 7'd1;
      has_word_next     = 1'b1;
      ready_level_next  = (READY_WORDS <= 1);
      full_next         = 1'b0;
    end else if (write_now && !read_now) begin
      unread_count_next = unread_count + 7'd1;
      has_word_next     = 1'b1;
      ready_level_next  = (int'(unread_count) >= READY_WORDS - 1);
      full_next         = (unread_count == 7'd126);
    end else if (read_now && !write_now) begin
      unread_count_next = unread_count - 7'd1;
      has_word_next     = (unread_count != 7'd1);
      ready_level_next  = (int'(unread_count) >= READY_WORDS + 1);
      full_next         = 1'b0;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      unread_count  <= '0;
      running       <= 1'b0;
      parked        <= 1'b0;
      parked_mfas   <= '0;
      ready         <= 1'b0;
      backlog       <= 1'b0;
      ram_full      <= 1'b0;
      has_word      <= 1'b0;
      overflow      <= 1'b0;
      bip_error     <= 1'b0;
    end else begin
      write_address <= write_address_next;
      read_address  <= read_address_next;
      unread_count  <= unread_count_next;
      running       <= running_next;
      parked        <= parked_next;
      ready         <= (parked_next || running_next) && ready_level_next;
      backlog       <= running && (unread_count > 7'(BACKLOG_WORDS));
      ram_full      <= full_next;
      has_word      <= has_word_next;
      overflow      <= !realign && (overflow || (word_valid && write_blocked));
      bip_error     <= word_valid && word_marker && word_bip_error;
      if (park_now) begin
        parked_mfas <= word_data[31:24];
      end
    end
  end

  // ==========================================================================
  // RAM ports
  // ==========================================================================

  assign ram_write_enable  = write_now;
  assign ram_write_address = write_address;
  assign ram_write_data    = word_data;
  assign ram_read_address  = read_address;

endmodule
