// ============================================================================
// dmp_top_lockstep.sv  RTL and synthesized top run in lockstep
// ============================================================================

`timescale 1ns/1fs

module dmp_top_lockstep;

  localparam int IDLE_ITEM   = 8;
  localparam int POOL_SLOTS  = 5;
  localparam int FIRST_EDGE  = 3;

  // ==========================================================================
  // Bench with the RTL top, and the netlist beside it
  // ==========================================================================

  dmp_top_tb bench ();

  logic [31:0]   gate_hrdata;
  logic          gate_hreadyout;
  logic          gate_hresp;
  logic          gate_irq;
  logic [329:0]  gate_flexe_data;
  logic          gate_flexe_valid;
  logic          gate_flexe_cal_sel;
  logic [17:0]   gate_scan_out;

  dmp_top_netlist netlist (
    .core_clk        (bench.core_clk),
    .core_rst_n      (bench.core_rst_n),
    .lane_rxclk      (bench.lane_rxclk),
    .lane_rst_n      (bench.lane_rst_n),
    .lane_rxdata     (bench.lane_rxdata),
    .hclk            (bench.hclk),
    .hresetn         (bench.hresetn),
    .ahb_hsel        (bench.ahb_hsel),
    .ahb_hwrite      (bench.ahb_hwrite),
    .ahb_hready      (bench.ahb_hready),
    .ahb_haddr       (bench.ahb_haddr),
    .ahb_htrans      (bench.ahb_htrans),
    .ahb_hsize       (bench.ahb_hsize),
    .ahb_hwdata      (bench.ahb_hwdata),
    .ahb_hrdata      (gate_hrdata),
    .ahb_hreadyout   (gate_hreadyout),
    .ahb_hresp       (gate_hresp),
    .ahb_irq         (gate_irq),
    .flexe_data      (gate_flexe_data),
    .flexe_valid     (gate_flexe_valid),
    .flexe_cal_sel   (gate_flexe_cal_sel),
    .flexe_cal_start (bench.flexe_cal_start),
    .scan_clk        (bench.scan_clk),
    .scan_en         (bench.scan_en),
    .test_mode       (bench.test_mode),
    .scan_in         (bench.scan_in),
    .scan_out        (gate_scan_out)
  );

  // ==========================================================================
  // Bank writes and deskew row tags of both
  // ==========================================================================

  logic [4:0]        gate_bank_enable;
  logic [29:0]       gate_bank_address;
  logic [319:0]      gate_bank_data;
  logic [9:0]        gate_bank_header;
  logic [9:0]        gate_row_index;
  logic [7:0]        gate_row_data;
  logic [7:0]        gate_row_assigned;
  logic [23:0]       gate_row_client;

  `include "netlist_probes.svh"

  logic [4:0]        rtl_bank_enable;
  logic [29:0]       rtl_bank_address;
  logic [319:0]      rtl_bank_data;
  logic [9:0]        rtl_bank_header;
  logic [4:0][5:0]   rtl_bank_source;

  assign rtl_bank_enable  = bench.dut.u_block_buffer.write_enable;
  assign rtl_bank_address = bench.dut.u_block_buffer.write_address;
  assign rtl_bank_source  = bench.dut.u_rate_adapter.u_pool.write_source;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    assign rtl_bank_data[64 * b +: 64]  = bench.dut.u_block_buffer.write_block[b][63:0];
    assign rtl_bank_header[2 * b +: 2]  = bench.dut.u_block_buffer.write_block[b][65:64];
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint edges       = 0;
  longint compared    = 0;
  int     mismatches  = 0;

  function automatic void compare(string name, logic [329:0] expected, logic [329:0] actual);
    if (expected !== actual) begin
      mismatches++;
      $display("LOCKSTEP MISMATCH %s at %t, cycle %0d: RTL %0h netlist %0h", name, $realtime, bench.cycle,
               expected, actual);
    end
  endfunction

  // Values are taken at the falling edge, where every core_clk path has
  // settled and no input of the bench changes. Address, data and tags are
  // compared only where the RTL uses them, since their holding registers
  // have no reset and start from different random values in both.
  always @(negedge bench.core_clk) begin
    edges++;
    if (edges >= FIRST_EDGE) begin
      compared++;

      compare("bank write enable", 330'(rtl_bank_enable), 330'(gate_bank_enable));
      for (int b = 0; b < 5; b++) begin
        if (rtl_bank_enable[b]) begin
          string source;
          source = $sformatf("bank %0d, pool payload %0d,", b, rtl_bank_source[b]);
          compare({source, " write address"}, 330'(rtl_bank_address[6 * b +: 6]),
                  330'(gate_bank_address[6 * b +: 6]));
          compare({source, " write data"}, 330'(rtl_bank_data[64 * b +: 64]),
                  330'(gate_bank_data[64 * b +: 64]));
          compare({source, " sync header"}, 330'(rtl_bank_header[2 * b +: 2]),
                  330'(gate_bank_header[2 * b +: 2]));
        end
      end

      if (bench.dut.row_valid) begin
        compare("row_index", 330'(bench.dut.row_index), 330'(gate_row_index));
        compare("row_data", 330'(bench.dut.row_data), 330'(gate_row_data));
        compare("row_assigned", 330'(bench.dut.row_assigned), 330'(gate_row_assigned));
        compare("row_client", 330'(bench.dut.row_client), 330'(gate_row_client));
      end

      compare("flexe_valid", 330'(bench.flexe_valid), 330'(gate_flexe_valid));
      compare("flexe_cal_sel", 330'(bench.flexe_cal_sel), 330'(gate_flexe_cal_sel));
      compare("flexe_data", bench.flexe_data, gate_flexe_data);
      compare("ahb_hrdata", 330'(bench.ahb_hrdata), 330'(gate_hrdata));
      compare("ahb_hreadyout", 330'(bench.ahb_hreadyout), 330'(gate_hreadyout));
      compare("ahb_hresp", 330'(bench.ahb_hresp), 330'(gate_hresp));
      compare("ahb_irq", 330'(bench.ahb_irq), 330'(gate_irq));
      compare("scan_out", 330'(bench.scan_out), 330'(gate_scan_out));

      if (mismatches != 0) begin
        $display("LOCKSTEP STOP first mismatch at cycle %0d", bench.cycle);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Activity behind the registers that synthesis replaced
  // ==========================================================================

  // Item 8 of each pool slot holds the inserted idle, so its payload index
  // is 9 * slot + 8
  longint idle_cycles = 0;
  longint idle_writes [POOL_SLOTS];
  longint stuff_rows  [8];

  initial begin
    foreach (idle_writes[s])
      idle_writes[s] = 0;
    foreach (stuff_rows[lane])
      stuff_rows[lane] = 0;
  end

  always @(negedge bench.core_clk) begin
    bit idle_now;

    idle_now = 1'b0;
    if (edges >= FIRST_EDGE) begin
      for (int b = 0; b < 5; b++) begin
        if (rtl_bank_enable[b] && (int'(rtl_bank_source[b]) % 9 == IDLE_ITEM)) begin
          idle_writes[int'(rtl_bank_source[b]) / 9]++;
          idle_now = 1'b1;
        end
      end
      if (idle_now)
        idle_cycles++;
      if (bench.dut.u_deskew_control.tags_load && bench.dut.u_deskew_control.flags_stuff
          && !bench.dut.u_deskew_control.flags_overhead)
        stuff_rows[bench.dut.u_deskew_control.flags_stuff_lane]++;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    $display("LOCKSTEP COMPARED %0d", compared);
    $display("LOCKSTEP MISMATCHES %0d", mismatches);
    $display("LOCKSTEP IDLE_CYCLES %0d", idle_cycles);
    $display("LOCKSTEP IDLE_WRITES %0d %0d %0d %0d %0d", idle_writes[0], idle_writes[1], idle_writes[2],
             idle_writes[3], idle_writes[4]);
    $display("LOCKSTEP STUFF_ROWS %0d %0d %0d %0d %0d %0d %0d %0d", stuff_rows[0], stuff_rows[1], stuff_rows[2],
             stuff_rows[3], stuff_rows[4], stuff_rows[5], stuff_rows[6], stuff_rows[7]);
  end

endmodule
