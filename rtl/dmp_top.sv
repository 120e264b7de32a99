// ============================================================================
// dmp_top.sv  OTUC4 to FlexE client demapper top level
// ============================================================================

module dmp_top (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [7:0]           lane_rxclk,
  input  logic [7:0]           lane_rst_n,
  input  logic [511:0]         lane_rxdata,

  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic                 ahb_hwrite,
  input  logic                 ahb_hready,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic                 ahb_irq,

  output logic [329:0]         flexe_data,
  output logic                 flexe_valid,
  output logic                 flexe_cal_sel,
  input  logic                 flexe_cal_start,

  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [17:0]          scan_in,
  output logic [17:0]          scan_out
);

  // Cycles from dsk_rd_en to blk_row, shared by the pacing and the write bound
  localparam int FRONT_LATENCY = 5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The partitions take the raw core_clk trunk and mux their own copies. The
  // top's own copy is muxed here, at the trunk tap.
  logic                 core_clk_top;
  logic                 hclk_top;
  logic                 core_rst_sync_n;

  cell_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_top)
  );

  cell_clock_mux u_hclk_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_top)
  );

  cell_reset_sync u_core_reset_sync (
    .clk       (core_clk_top),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  logic [7:0]           lane_enable;
  logic                 dsk_rd_en;
  logic                 dsk_realign;
  logic [7:0][63:0]     dsk_rdata;
  logic [7:0]           dsk_ready;
  logic [7:0]           dsk_backlog;
  logic [7:0]           dsk_parked;
  logic [7:0][7:0]      dsk_mfas;
  logic [7:0]           sts_lock;
  logic [7:0]           sts_bip_err;
  logic [7:0]           sts_overflow;

  dmp_lane u_lane_0 (
    .lane_rxclk   (lane_rxclk[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .lane_rxdata  (lane_rxdata[63:0]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .cfg_enable   (lane_enable[0]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[0]),
    .dsk_ready    (dsk_ready[0]),
    .dsk_backlog  (dsk_backlog[0]),
    .dsk_parked   (dsk_parked[0]),
    .dsk_mfas     (dsk_mfas[0]),
    .sts_lock     (sts_lock[0]),
    .sts_bip_err  (sts_bip_err[0]),
    .sts_overflow (sts_overflow[0])
  );

  dmp_lane u_lane_1 (
    .lane_rxclk   (lane_rxclk[1]),
    .lane_rst_n   (lane_rst_n[1]),
    .lane_rxdata  (lane_rxdata[127:64]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .cfg_enable   (lane_enable[1]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[1]),
    .dsk_ready    (dsk_ready[1]),
    .dsk_backlog  (dsk_backlog[1]),
    .dsk_parked   (dsk_parked[1]),
    .dsk_mfas     (dsk_mfas[1]),
    .sts_lock     (sts_lock[1]),
    .sts_bip_err  (sts_bip_err[1]),
    .sts_overflow (sts_overflow[1])
  );

  dmp_lane u_lane_2 (
    .lane_rxclk   (lane_rxclk[2]),
    .lane_rst_n   (lane_rst_n[2]),
    .lane_rxdata  (lane_rxdata[191:128]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .cfg_enable   (lane_enable[2]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[2]),
    .dsk_ready    (dsk_ready[2]),
    .dsk_backlog  (dsk_backlog[2]),
    .dsk_parked   (dsk_parked[2]),
    .dsk_mfas     (dsk_mfas[2]),
    .sts_lock     (sts_lock[2]),
    .sts_bip_err  (sts_bip_err[2]),
    .sts_overflow (sts_overflow[2])
  );

  dmp_lane u_lane_3 (
    .lane_rxclk   (lane_rxclk[3]),
    .lane_rst_n   (lane_rst_n[3]),
    .lane_rxdata  (lane_rxdata[255:192]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .cfg_enable   (lane_enable[3]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[3]),
    .dsk_ready    (dsk_ready[3]),
    .dsk_backlog  (dsk_backlog[3]),
    .dsk_parked   (dsk_parked[3]),
    .dsk_mfas     (dsk_mfas[3]),
    .sts_lock     (sts_lock[3]),
    .sts_bip_err  (sts_bip_err[3]),
    .sts_overflow (sts_overflow[3])
  );

  dmp_lane u_lane_4 (
    .lane_rxclk   (lane_rxclk[4]),
    .lane_rst_n   (lane_rst_n[4]),
    .lane_rxdata  (lane_rxdata[319:256]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .cfg_enable   (lane_enable[4]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[4]),
    .dsk_ready    (dsk_ready[4]),
    .dsk_backlog  (dsk_backlog[4]),
    .dsk_parked   (dsk_parked[4]),
    .dsk_mfas     (dsk_mfas[4]),
    .sts_lock     (sts_lock[4]),
    .sts_bip_err  (sts_bip_err[4]),
    .sts_overflow (sts_overflow[4])
  );

  dmp_lane u_lane_5 (
    .lane_rxclk   (lane_rxclk[5]),
    .lane_rst_n   (lane_rst_n[5]),
    .lane_rxdata  (lane_rxdata[383:320]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .cfg_enable   (lane_enable[5]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[5]),
    .dsk_ready    (dsk_ready[5]),
    .dsk_backlog  (dsk_backlog[5]),
    .dsk_parked   (dsk_parked[5]),
    .dsk_mfas     (dsk_mfas[5]),
    .sts_lock     (sts_lock[5]),
    .sts_bip_err  (sts_bip_err[5]),
    .sts_overflow (sts_overflow[5])
  );

  dmp_lane u_lane_6 (
    .lane_rxclk   (lane_rxclk[6]),
    .lane_rst_n   (lane_rst_n[6]),
    .lane_rxdata  (lane_rxdata[447:384]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .cfg_enable   (lane_enable[6]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[6]),
    .dsk_ready    (dsk_ready[6]),
    .dsk_backlog  (dsk_backlog[6]),
    .dsk_parked   (dsk_parked[6]),
    .dsk_mfas     (dsk_mfas[6]),
    .sts_lock     (sts_lock[6]),
    .sts_bip_err  (sts_bip_err[6]),
    .sts_overflow (sts_overflow[6])
  );

  dmp_lane u_lane_7 (
    .lane_rxclk   (lane_rxclk[7]),
    .lane_rst_n   (lane_rst_n[7]),
    .lane_rxdata  (lane_rxdata[511:448]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .cfg_enable   (lane_enable[7]),
    .dsk_rd_en    (dsk_rd_en),
    .dsk_realign  (dsk_realign),
    .dsk_rdata    (dsk_rdata[7]),
    .dsk_ready    (dsk_ready[7]),
    .dsk_backlog  (dsk_backlog[7]),
    .dsk_parked   (dsk_parked[7]),
    .dsk_mfas     (dsk_mfas[7]),
    .sts_lock     (sts_lock[7]),
    .sts_bip_err  (sts_bip_err[7]),
    .sts_overflow (sts_overflow[7])
  );

  // Chains 16 and 17 belong to the top and are stitched at scan insertion
  assign scan_out[17:16] = 2'b00;

  // ==========================================================================
  // Deskew and front pipeline
  // ==========================================================================

  logic [79:0][3:0]     cfg_tsmap;
  logic [79:0][3:0]     cfg_cal_a;
  logic [79:0][3:0]     cfg_cal_b;
  logic [7:0][8:0]      cfg_thresh_ins;
  logic [7:0][8:0]      cfg_thresh_del;
  logic                 cfg_enable;
  logic [7:0]           cfg_restart;
  logic [7:0]           cfg_ts_clients;
  logic                 cal_switch_req;
  logic                 cal_switch_done;
  logic                 cal_loaded;
  logic                 cal_active;

  logic [6:0]           ra_queued;
  logic [7:0]           ra_insert_wanted;
  logic [7:0]           ra_hold;
  logic                 dsk_idle_room;
  logic                 dsk_map_first;
  logic [79:0][6:0]     cm_current;
  logic                 cm_error;
  logic                 dsk_aligned;
  logic                 dsk_backlog_high;
  logic                 dsk_insert_stop;
  logic                 align_error;
  logic [7:0]           slip;
  logic [7:0]           client_locked;

  logic                 row_valid;
  logic [9:0]           row_index;
  logic                 row_frame_first;
  logic [7:0][6:0]      row_ts;
  logic [7:0]           row_data;
  logic [7:0]           row_assigned;
  logic [7:0][2:0]      row_client;

  core_deskew_control #(
    .FRONT_LATENCY    (FRONT_LATENCY)
  ) u_deskew_control (
    .clk              (core_clk_top),
    .rst_n            (core_rst_sync_n),
    .dsk_ready        (dsk_ready),
    .dsk_backlog      (dsk_backlog),
    .dsk_parked       (dsk_parked),
    .dsk_mfas         (dsk_mfas),
    .sts_lock         (sts_lock),
    .sts_overflow     (sts_overflow),
    .align_error      (align_error),
    .slip             (slip),
    .client_locked    (client_locked),
    .cfg_ts_clients   (cfg_ts_clients),
    .cfg_tsmap        (cfg_tsmap),
    .cfg_restart      (cfg_restart),
    .ra_queued        (ra_queued),
    .ra_insert_wanted (ra_insert_wanted),
    .ra_hold          (ra_hold),
    .cm_current       (cm_current),
    .dsk_rd_en        (dsk_rd_en),
    .dsk_realign      (dsk_realign),
    .dsk_aligned      (dsk_aligned),
    .dsk_backlog_high (dsk_backlog_high),
    .dsk_insert_stop  (dsk_insert_stop),
    .dsk_idle_room    (dsk_idle_room),
    .dsk_map_first    (dsk_map_first),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_frame_first  (row_frame_first),
    .row_ts           (row_ts),
    .row_data         (row_data),
    .row_assigned     (row_assigned),
    .row_client       (row_client)
  );

  logic                 logical_valid;
  logic [9:0]           logical_index;
  logic [7:0][63:0]     logical_word;
  logic [7:0]           logical_data;
  logic [7:0]           logical_assigned;
  logic [7:0][2:0]      logical_client;
  logic                 logical_flush;

  core_lane_reorder u_lane_reorder (
    .clk              (core_clk_top),
    .rst_n            (core_rst_sync_n),
    .dsk_rdata        (dsk_rdata),
    .dsk_realign      (dsk_realign),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_frame_first  (row_frame_first),
    .row_ts           (row_ts),
    .row_data         (row_data),
    .row_assigned     (row_assigned),
    .row_client       (row_client),
    .logical_valid    (logical_valid),
    .logical_index    (logical_index),
    .logical_word     (logical_word),
    .logical_data     (logical_data),
    .logical_assigned (logical_assigned),
    .logical_client   (logical_client),
    .logical_flush    (logical_flush),
    .align_error      (align_error)
  );

  logic                 demux_valid;
  logic [7:0][63:0]     demux_word;
  logic [7:0][2:0]      demux_client;
  logic [7:0]           demux_second;
  logic [7:0][3:0]      demux_source;
  logic [7:0]           demux_prev2_bit;
  logic [7:0][5:0]      demux_shift;
  logic [7:0]           demux_complete;
  logic [7:0]           demux_write;
  logic [7:0]           demux_double;
  logic [7:0][2:0]      demux_last;
  logic [7:0]           demux_last2_bit;
  logic                 demux_flush;

  core_ts_demux u_ts_demux (
    .clk                (core_clk_top),
    .rst_n              (core_rst_sync_n),
    .logical_valid      (logical_valid),
    .logical_index      (logical_index),
    .logical_word       (logical_word),
    .logical_data       (logical_data),
    .logical_assigned   (logical_assigned),
    .logical_client     (logical_client),
    .logical_flush      (logical_flush),
    .slip               (slip),
    .cfg_ts_clients     (cfg_ts_clients),
    .cm_current         (cm_current),
    .cm_error           (cm_error),
    .demux_valid        (demux_valid),
    .demux_word         (demux_word),
    .demux_client       (demux_client),
    .demux_second       (demux_second),
    .demux_source       (demux_source),
    .demux_prev2_bit    (demux_prev2_bit),
    .demux_shift        (demux_shift),
    .demux_complete     (demux_complete),
    .demux_write        (demux_write),
    .demux_double       (demux_double),
    .demux_last         (demux_last),
    .demux_last2_bit    (demux_last2_bit),
    .demux_flush        (demux_flush)
  );

  logic                 gmp_valid;
  logic [7:0][65:0]     gmp_block;
  logic [7:0]           gmp_complete;
  logic [7:0][2:0]      gmp_client;
  logic                 gmp_flush;

  core_gmp_demapper u_gmp_demapper (
    .clk                (core_clk_top),
    .rst_n              (core_rst_sync_n),
    .demux_valid        (demux_valid),
    .demux_word         (demux_word),
    .demux_client       (demux_client),
    .demux_second       (demux_second),
    .demux_source       (demux_source),
    .demux_prev2_bit    (demux_prev2_bit),
    .demux_shift        (demux_shift),
    .demux_complete     (demux_complete),
    .demux_write        (demux_write),
    .demux_double       (demux_double),
    .demux_last         (demux_last),
    .demux_last2_bit    (demux_last2_bit),
    .demux_flush        (demux_flush),
    .cfg_ts_clients     (cfg_ts_clients),
    .gmp_valid          (gmp_valid),
    .gmp_block          (gmp_block),
    .gmp_complete       (gmp_complete),
    .gmp_client         (gmp_client),
    .gmp_flush          (gmp_flush)
  );

  logic                 blk_row;
  logic [7:0]           blk_valid;
  logic [7:0][2:0]      blk_client;
  logic [7:0][7:0]      blk_select;
  logic [7:0][65:0]     blk_data;
  logic [7:0]           blk_idle;
  logic [7:0]           blk_first;
  logic [7:0]           blk_prior_bound;
  logic [7:0][7:0]      blk_same;
  logic [2:0][7:0][2:0] blk_earlier;
  logic [2:0][7:0][3:0] client_kept;
  logic [7:0]           client_present;
  logic [7:0]           client_last_bound;

  core_block_extractor u_block_extractor (
    .clk               (core_clk_top),
    .rst_n             (core_rst_sync_n),
    .gmp_valid         (gmp_valid),
    .gmp_block         (gmp_block),
    .gmp_complete      (gmp_complete),
    .gmp_client        (gmp_client),
    .gmp_flush         (gmp_flush),
    .cfg_ts_clients    (cfg_ts_clients),
    .slip              (slip),
    .blk_row           (blk_row),
    .blk_valid         (blk_valid),
    .blk_client        (blk_client),
    .blk_select        (blk_select),
    .blk_data          (blk_data),
    .blk_idle          (blk_idle),
    .blk_first         (blk_first),
    .blk_prior_bound   (blk_prior_bound),
    .blk_same          (blk_same),
    .blk_earlier       (blk_earlier),
    .client_kept       (client_kept),
    .client_present    (client_present),
    .client_last_bound (client_last_bound),
    .client_locked     (client_locked)
  );

  // ==========================================================================
  // Rate adapter, block buffer and output calendar
  // ==========================================================================

  logic [7:0]           client_running;
  logic                 underflow;
  logic                 overflow;
  logic                 block_lost;
  logic [3:0]           insert_event;
  logic [3:0]           delete_event;

  logic [79:0][3:0]     slot_client;
  logic [3:0]           read_phase;
  logic [3:0]           read_period;
  logic                 read_last;
  logic                 calendar_aligned;
  logic                 calendar_realign;
  logic [4:0]           report_delivered;
  logic [4:0]           report_empty;
  logic [4:0][2:0]      report_client;

  logic [8:0][5:0]      look_row;
  logic [8:0][4:0]      look_used;
  logic [8:0]           alloc_enable;
  logic [8:0][5:0]      alloc_row;
  logic [8:0][2:0]      alloc_position;
  logic [8:0][2:0]      alloc_bank;
  logic [79:0]          flush_slot;
  logic [4:0]           write_enable;
  logic [4:0][5:0]      write_address;
  logic [4:0][65:0]     write_block;

  logic                 read_enable;
  logic [5:0]           read_row;
  logic [4:0][65:0]     read_block;
  logic [4:0]           read_alloc;
  logic [4:0]           read_written;

  core_rate_adapter #(
    .FRONT_LATENCY (FRONT_LATENCY)
  ) u_rate_adapter (
    .clk               (core_clk_top),
    .rst_n             (core_rst_sync_n),
    .blk_row           (blk_row),
    .blk_valid         (blk_valid),
    .blk_client        (blk_client),
    .blk_select        (blk_select),
    .blk_data          (blk_data),
    .blk_idle          (blk_idle),
    .blk_first         (blk_first),
    .blk_prior_bound   (blk_prior_bound),
    .blk_same          (blk_same),
    .blk_earlier       (blk_earlier),
    .client_kept       (client_kept),
    .client_present    (client_present),
    .client_last_bound (client_last_bound),
    .client_locked     (client_locked),
    .dsk_backlog_high  (dsk_backlog_high),
    .dsk_insert_stop   (dsk_insert_stop),
    .dsk_idle_room     (dsk_idle_room),
    .dsk_map_first     (dsk_map_first),
    .cfg_cal_a         (cfg_cal_a),
    .cfg_cal_b         (cfg_cal_b),
    .cfg_thresh_ins    (cfg_thresh_ins),
    .cfg_thresh_del    (cfg_thresh_del),
    .cfg_enable        (cfg_enable),
    .cal_switch_req    (cal_switch_req),
    .cal_loaded        (cal_loaded),
    .cfg_restart       (cfg_restart),
    .read_phase        (read_phase),
    .read_period       (read_period),
    .read_last         (read_last),
    .aligned           (calendar_aligned),
    .realign           (calendar_realign),
    .report_delivered  (report_delivered),
    .report_empty      (report_empty),
    .report_client     (report_client),
    .look_row          (look_row),
    .look_used         (look_used),
    .alloc_enable      (alloc_enable),
    .alloc_row         (alloc_row),
    .alloc_position    (alloc_position),
    .alloc_bank        (alloc_bank),
    .flush_slot        (flush_slot),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_block       (write_block),
    .slot_client       (slot_client),
    .cal_active        (cal_active),
    .cal_switch_done   (cal_switch_done),
    .client_running    (client_running),
    .ra_queued         (ra_queued),
    .ra_insert_wanted  (ra_insert_wanted),
    .ra_hold           (ra_hold),
    .underflow         (underflow),
    .overflow          (overflow),
    .insert_event      (insert_event),
    .delete_event      (delete_event)
  );

  // A block dropped at placement is counted with the underflows
  assign block_lost = underflow || overflow;

  core_block_buffer u_block_buffer (
    .clk            (core_clk_top),
    .rst_n          (core_rst_sync_n),
    .look_row       (look_row),
    .look_used      (look_used),
    .alloc_enable   (alloc_enable),
    .alloc_row      (alloc_row),
    .alloc_position (alloc_position),
    .alloc_bank     (alloc_bank),
    .flush_slot     (flush_slot),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_block    (write_block),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_block     (read_block),
    .read_alloc     (read_alloc),
    .read_written   (read_written)
  );

  core_output_calendar u_output_calendar (
    .clk              (core_clk_top),
    .rst_n            (core_rst_sync_n),
    .flexe_cal_start  (flexe_cal_start),
    .slot_client      (slot_client),
    .client_running   (client_running),
    .cal_active       (cal_active),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_block       (read_block),
    .read_alloc       (read_alloc),
    .read_written     (read_written),
    .read_phase       (read_phase),
    .read_period      (read_period),
    .read_last        (read_last),
    .aligned          (calendar_aligned),
    .realign          (calendar_realign),
    .report_delivered (report_delivered),
    .report_empty     (report_empty),
    .report_client    (report_client),
    .flexe_data       (flexe_data),
    .flexe_valid      (flexe_valid),
    .flexe_cal_sel    (flexe_cal_sel)
  );

  // ==========================================================================
  // Registers and configuration crossing
  // ==========================================================================

  logic [79:0][3:0]     applied_tsmap;
  logic [79:0][3:0]     applied_cal_a;
  logic [79:0][3:0]     applied_cal_b;
  logic [7:0][8:0]      applied_thresh_ins;
  logic [7:0][8:0]      applied_thresh_del;
  logic                 applied_enable;
  logic                 applied_cal_select;
  logic                 applied_clear_counters;
  logic [7:0]           applied_ts_clients;
  logic [7:0]           applied_ts_changed;
  logic                 config_send;
  logic                 config_cancel;
  logic                 config_busy;
  logic                 config_in_flight;
  logic                 core_held;
  logic                 config_loaded;
  logic                 reload_request;

  logic                 snapshot_update;
  logic [7:0]           snap_lane_lock;
  logic                 snap_deskew_aligned;
  logic [7:0]           snap_client_running;
  logic                 snap_cal_active;
  logic [6:0]           snap_events;
  logic [7:0][15:0]     snap_bip_count;
  logic [15:0]          snap_cm_error_count;
  logic [15:0]          snap_underflow_count;
  logic [31:0]          snap_insert_count;
  logic                 snap_insert_carry;
  logic [31:0]          snap_delete_count;
  logic                 snap_delete_carry;

  ahb_registers u_registers (
    .hclk                   (hclk_top),
    .hresetn                (hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_irq                (ahb_irq),
    .lane_enable            (lane_enable),
    .applied_tsmap          (applied_tsmap),
    .applied_cal_a          (applied_cal_a),
    .applied_cal_b          (applied_cal_b),
    .applied_thresh_ins     (applied_thresh_ins),
    .applied_thresh_del     (applied_thresh_del),
    .applied_enable         (applied_enable),
    .applied_cal_select     (applied_cal_select),
    .applied_clear_counters (applied_clear_counters),
    .applied_ts_clients     (applied_ts_clients),
    .applied_ts_changed     (applied_ts_changed),
    .config_send            (config_send),
    .config_cancel          (config_cancel),
    .config_busy            (config_busy),
    .config_in_flight       (config_in_flight),
    .core_held              (core_held),
    .config_loaded          (config_loaded),
    .reload_request         (reload_request),
    .snapshot_update        (snapshot_update),
    .snap_lane_lock         (snap_lane_lock),
    .snap_deskew_aligned    (snap_deskew_aligned),
    .snap_client_running    (snap_client_running),
    .snap_cal_active        (snap_cal_active),
    .snap_events            (snap_events),
    .snap_bip_count         (snap_bip_count),
    .snap_cm_error_count    (snap_cm_error_count),
    .snap_underflow_count   (snap_underflow_count),
    .snap_insert_count      (snap_insert_count),
    .snap_insert_carry      (snap_insert_carry),
    .snap_delete_count      (snap_delete_count),
    .snap_delete_carry      (snap_delete_carry)
  );

  core_config_sync u_config_sync (
    .hclk                   (hclk_top),
    .hresetn                (hresetn),
    .core_clk               (core_clk_top),
    .core_rst_n             (core_rst_sync_n),
    .applied_tsmap          (applied_tsmap),
    .applied_cal_a          (applied_cal_a),
    .applied_cal_b          (applied_cal_b),
    .applied_thresh_ins     (applied_thresh_ins),
    .applied_thresh_del     (applied_thresh_del),
    .applied_enable         (applied_enable),
    .applied_cal_select     (applied_cal_select),
    .applied_clear_counters (applied_clear_counters),
    .applied_ts_clients     (applied_ts_clients),
    .applied_ts_changed     (applied_ts_changed),
    .config_send            (config_send),
    .config_cancel          (config_cancel),
    .config_busy            (config_busy),
    .config_in_flight       (config_in_flight),
    .core_held              (core_held),
    .config_loaded          (config_loaded),
    .reload_request         (reload_request),
    .snapshot_update        (snapshot_update),
    .snap_lane_lock         (snap_lane_lock),
    .snap_deskew_aligned    (snap_deskew_aligned),
    .snap_client_running    (snap_client_running),
    .snap_cal_active        (snap_cal_active),
    .snap_events            (snap_events),
    .snap_bip_count         (snap_bip_count),
    .snap_cm_error_count    (snap_cm_error_count),
    .snap_underflow_count   (snap_underflow_count),
    .snap_insert_count      (snap_insert_count),
    .snap_insert_carry      (snap_insert_carry),
    .snap_delete_count      (snap_delete_count),
    .snap_delete_carry      (snap_delete_carry),
    .cfg_tsmap              (cfg_tsmap),
    .cfg_cal_a              (cfg_cal_a),
    .cfg_cal_b              (cfg_cal_b),
    .cfg_thresh_ins         (cfg_thresh_ins),
    .cfg_thresh_del         (cfg_thresh_del),
    .cfg_enable             (cfg_enable),
    .cfg_restart            (cfg_restart),
    .cfg_ts_clients         (cfg_ts_clients),
    .cal_switch_req         (cal_switch_req),
    .cal_loaded             (cal_loaded),
    .cal_active             (cal_active),
    .cal_switch_done        (cal_switch_done),
    .lane_enable            (lane_enable),
    .sts_lock               (sts_lock),
    .sts_bip_err            (sts_bip_err),
    .sts_overflow           (sts_overflow),
    .dsk_aligned            (dsk_aligned),
    .client_locked          (client_locked),
    .client_running         (client_running),
    .cm_error               (cm_error),
    .underflow              (block_lost),
    .insert_event           (insert_event),
    .delete_event           (delete_event)
  );

endmodule
