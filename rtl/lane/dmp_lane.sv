// ============================================================================
// dmp_lane.sv  Lane partition
// ============================================================================

module dmp_lane #(
  parameter int EB_DEPTH = 24
) (
  input  logic        lane_rxclk,
  input  logic        lane_rst_n,
  input  logic [63:0] lane_rxdata,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        cfg_enable,

  input  logic        dsk_rd_en,
  input  logic        dsk_realign,
  output logic [63:0] dsk_rdata,
  output logic        dsk_ready,
  output logic        dsk_backlog,
  output logic        dsk_parked,
  output logic [7:0]  dsk_mfas,

  output logic        sts_lock,
  output logic        sts_bip_err,
  output logic        sts_overflow
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lane_clock;
  logic core_clock;
  logic pair_rst_n;
  logic lane_reset_n;
  logic buffer_write_reset_n;
  logic core_reset_n;

  cell_clock_mux u_lane_clock_mux (
    .func_clk  (lane_rxclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  cell_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  cell_reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_reset_n)
  );

  // The elastic buffer and everything behind it on the core side are reset
  // by either reset, each side released in its own clock. Neither pointer
  // can then move while the other side is held.
  assign pair_rst_n = lane_rst_n & core_rst_n;

  cell_reset_sync u_buffer_write_reset_sync (
    .clk       (lane_clock),
    .rst_in_n  (pair_rst_n),
    .rst_out_n (buffer_write_reset_n)
  );

  cell_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (pair_rst_n),
    .rst_out_n (core_reset_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ==========================================================================
  // Lane side
  // ==========================================================================

  logic        lane_enable;
  logic        hunting;
  logic [63:0] aligned_word;
  logic        candidate;
  logic        lane_locked;
  logic [63:0] locked_word;
  logic        locked_tracked;
  logic        locked_marker;
  logic        locked_write;
  logic [63:0] checked_word;
  logic        checked_marker;
  logic        checked_bip_error;
  logic        checked_write;

  cell_sync2 u_enable_sync (
    .clk   (lane_clock),
    .rst_n (lane_reset_n),
    .d     (cfg_enable),
    .q     (lane_enable)
  );

  lane_word_aligner u_word_aligner (
    .clk          (lane_clock),
    .rst_n        (lane_reset_n),
    .rx_data      (lane_rxdata),
    .hunting      (hunting),
    .aligned_word (aligned_word),
    .candidate    (candidate)
  );

  lane_marker_lock u_marker_lock (
    .clk         (lane_clock),
    .rst_n       (lane_reset_n),
    .enable      (lane_enable),
    .word_in     (aligned_word),
    .candidate   (candidate),
    .hunting     (hunting),
    .locked      (lane_locked),
    .word_out    (locked_word),
    .tracked_out (locked_tracked),
    .marker_out  (locked_marker),
    .write_out   (locked_write)
  );

  lane_bip_check u_bip_check (
    .clk           (lane_clock),
    .rst_n         (lane_reset_n),
    .word_in       (locked_word),
    .tracked_in    (locked_tracked),
    .marker_in     (locked_marker),
    .write_in      (locked_write),
    .word_out      (checked_word),
    .marker_out    (checked_marker),
    .bip_error_out (checked_bip_error),
    .write_out     (checked_write)
  );

  // ==========================================================================
  // Elastic buffer
  // ==========================================================================

  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic        buffer_marker;
  logic        buffer_bip_error;

  lane_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .test_mode       (test_mode),
    .write_clk       (lane_clock),
    .write_rst_n     (buffer_write_reset_n),
    .write_valid     (checked_write),
    .write_data      (checked_word),
    .write_marker    (checked_marker),
    .write_bip_error (checked_bip_error),
    .read_clk        (core_clock),
    .read_rst_n      (core_reset_n),
    .read_valid      (buffer_valid),
    .read_data       (buffer_data),
    .read_marker     (buffer_marker),
    .read_bip_error  (buffer_bip_error)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Unread words that raise dsk_ready. The top keeps up to three reads in
  // flight behind its registered copy of the flag, so four words are needed.
  localparam int DSK_READY_WORDS   = 4;

  // Unread words behind the read pointer that count as a backlog
  localparam int DSK_BACKLOG_WORDS = 32;

  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [6:0]  ram_read_address;

  cell_sync2 u_lock_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (lane_locked),
    .q     (sts_lock)
  );

  lane_deskew_write #(
    .READY_WORDS   (DSK_READY_WORDS),
    .BACKLOG_WORDS (DSK_BACKLOG_WORDS)
  ) u_deskew_write (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .word_valid        (buffer_valid),
    .word_data         (buffer_data),
    .word_marker       (buffer_marker),
    .word_bip_error    (buffer_bip_error),
    .read_enable       (dsk_rd_en),
    .realign           (dsk_realign),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_read_address  (ram_read_address),
    .ready             (dsk_ready),
    .backlog           (dsk_backlog),
    .parked            (dsk_parked),
    .parked_mfas       (dsk_mfas),
    .overflow          (sts_overflow),
    .bip_error         (sts_bip_err)
  );

  ram_128x64 u_deskew_ram (
    .rclk      (core_clock),
    .ren_in    (dsk_rd_en),
    .raddr_in  (ram_read_address),
    .rdata_out (dsk_rdata),
    .wclk      (core_clock),
    .wen_in    (ram_write_enable),
    .waddr_in  (ram_write_address),
    .wdata_in  (ram_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
